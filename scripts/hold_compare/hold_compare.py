#!/usr/bin/env python3
# Predicted against signed-off link hold slack

import argparse
import csv
import hashlib
import json
import math
import os
import re
import statistics
import sys

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(SCRIPTS, 'lib'))
sys.path.insert(0, SCRIPTS)

from scancheck import liberty, netlist as netlist_reader  # noqa: E402
from scancheck.design import Design  # noqa: E402
from scancheck.errors import CheckError  # noqa: E402
from scancheck.scandef import plain_name as plain  # noqa: E402
import link_slack_table as tables  # noqa: E402

GENERATOR = 'scripts/hold_compare/hold_compare.py'
VIEW_FIELDS = {'corner': 3, 'liberty': 3, 'clock': 4, 'tnode': 3, 'arrival': 7, 'element': 7, 'wire': 4,
               'uncertainty': 4, 'link': 8}
KINDS = ('flop', 'scan_in', 'scan_out', 'latch_in', 'latch_out')


def progress(message):
    print(f'hold_compare: {message}', flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f'{where}: "{text}" is not a number') from None
    if not math.isfinite(value):
        raise CheckError(f'{where}: "{text}" is not a finite number')
    return value


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}') from None
    return digest.hexdigest()


def read_json(path):
    try:
        with open(path, encoding='utf-8') as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}') from None
    except json.JSONDecodeError as error:
        raise CheckError(f'{path}:{error.lineno}: {error.msg}') from None


def read_links_view(path):
    """Fast corner, its Liberty files, its uncertainty record and the hold slack of every link there."""
    lines = tables.read_lines(path, 'clutha-timing 1')
    fast = None
    records = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        where = f'{path}:{line_number}'
        if fields[0] not in VIEW_FIELDS:
            raise CheckError(f'{where}: unknown record "{fields[0]}"')
        if len(fields) != VIEW_FIELDS[fields[0]]:
            raise CheckError(f'{where}: "{fields[0]}" needs {VIEW_FIELDS[fields[0]] - 1} fields, found {len(fields) - 1}')
        if fields[0] == 'corner' and fields[2] == 'fast':
            if fast is not None:
                raise CheckError(f'{where}: second fast corner')
            fast = fields[1]
        records.append((where, fields))
    if fast is None:
        raise CheckError(f'{path}: no fast corner')
    liberty, uncertainty, holds = [], None, {}
    corner_links = {fields[1]: set() for _, fields in records if fields[0] == 'corner'}
    for where, fields in records:
        if fields[0] == 'link':
            if fields[1] not in corner_links:
                raise CheckError(f'{where}: unknown corner "{fields[1]}"')
            corner_links[fields[1]].add(tuple(fields[2:6]))
        if fields[1] != fast:
            continue
        if fields[0] == 'liberty':
            liberty.append(fields[2])
        elif fields[0] == 'uncertainty':
            uncertainty = number(fields[3], where)
        elif fields[0] == 'link':
            key = tuple(plain(field) for field in fields[2:6])
            if key in holds:
                raise CheckError(f'{where}: second fast link {key[0]} {key[1]} -> {key[2]} {key[3]}')
            holds[key] = number(fields[6], where)
    if not liberty:
        raise CheckError(f'{path}: no Liberty file for corner {fast}')
    if not holds:
        raise CheckError(f'{path}: no link record at corner {fast}')

    # Every corner times the same links, so a view cut short shows here
    for corner, keys in corner_links.items():
        if keys != corner_links[fast]:
            raise CheckError(f'{path}: corner {corner} has {len(keys)} links and corner {fast} {len(corner_links[fast])}, '
                             'or other links')
    return fast, liberty, uncertainty, holds


def report_sections(path):
    """Sections of an engine report as heading -> [(line number, text)]."""
    lines = tables.read_lines(path)
    sections = {}
    heading = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and line and re.fullmatch(r'-+', lines[index + 1]) and \
                len(lines[index + 1]) == len(line):
            heading = line
            sections[heading] = []
            continue
        if heading is not None and line and not re.fullmatch(r'[- ]+', line):
            sections[heading].append((index + 1, line))
    return sections


def table_rows(path, sections, heading, header):
    """Rows of a report table below its header and rule, or none when the section says so."""
    if heading not in sections:
        raise CheckError(f'{path}: no "{heading}" section')
    rows = sections[heading]
    if len(rows) == 1 and rows[0][1] == 'none':
        return []
    if not rows or rows[0][1].split() != header:
        raise CheckError(f'{path}: the "{heading}" table does not start with {" ".join(header)}')
    return rows[1:]


def read_holdfix(folder):
    """Hold margin, delay-cell delays and the planned cells of each fixed link, checked against the summary."""
    path = os.path.join(folder, 'holdfix.rpt')
    sections = report_sections(path)
    summary = {}
    for line_number, line in table_rows(path, sections, 'Summary', ['item', 'value']):
        parts = re.split(r'\s{2,}', line.strip())
        if len(parts) != 2:
            raise CheckError(f'{path}:{line_number}: cannot read "{line}"')
        summary[parts[0]] = parts[1]
    for item in ('hold margin (ns)', 'links fixed', 'hold cells added'):
        if item not in summary:
            raise CheckError(f'{path}: no "{item}" in the summary')
    margin = number(summary['hold margin (ns)'], path)

    delays = {}
    for line_number, line in table_rows(path, sections, 'Delay cells', ['cell', 'fast_min_ns', 'slow_max_ns', 'area_um2']):
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f'{path}:{line_number}: cannot read "{line}"')
        delays[fields[0]] = number(fields[1], f'{path}:{line_number}')

    fixes = {}
    header = ['chain', 'from', 'to', 'hold_fast_ns', 'setup_slow_ns', 'cells']
    for line_number, line in table_rows(path, sections, 'Hold cells inserted', header):
        fields = line.split()
        where = f'{path}:{line_number}'
        if len(fields) < 8 or not fields[0].isdigit():
            raise CheckError(f'{where}: cannot read "{line}"')
        key = tuple(plain(field) for field in fields[1:5])
        cells = fields[7:]
        unknown = [cell for cell in cells if cell not in delays]
        if unknown:
            raise CheckError(f'{where}: {unknown[0]} is not in the delay cell table')
        if key in fixes:
            raise CheckError(f'{where}: second fix for the link into {key[2]} {key[3]}')
        fixes[key] = {'hold_fast': number(fields[5], where), 'cells': cells,
                      'delay': sum(delays[cell] for cell in cells)}

    # Check the report against its summary and change list
    cell_count = sum(len(fix['cells']) for fix in fixes.values())
    if len(fixes) != int(summary['links fixed']) or cell_count != int(summary['hold cells added']):
        raise CheckError(f'{path}: {len(fixes)} fixes with {cell_count} cells listed, the summary says '
                         f'{summary["links fixed"]} and {summary["hold cells added"]}')
    json_summary = read_json(os.path.join(folder, 'summary.json'))
    if json_summary.get('links_fixed') != len(fixes) or json_summary.get('hold_cells') != cell_count:
        raise CheckError(f'{folder}/summary.json: links_fixed and hold_cells differ from {path}')
    added = [line for line in tables.read_lines(os.path.join(folder, 'changes.txt'), 'clutha-changes 1')
             if line.split()[:1] == ['add_inst']]
    if len(added) != cell_count:
        raise CheckError(f'{folder}/changes.txt: {len(added)} add_inst records for {cell_count} planned cells')
    return margin, fixes


def read_signoff(path):
    """Hold slack and startpoint of every endpoint in sign-off's facts file."""
    ends = {}
    worst = None
    ended = False
    for line_number, line in enumerate(tables.read_lines(path), 1):
        fields = line.split('\t')
        where = f'{path}:{line_number}'
        if ended:
            raise CheckError(f'{where}: line after the end record')
        if fields == ['end']:
            ended = True
        elif fields[0] == 'slack':
            if len(fields) != 7 or fields[1] not in ('min', 'max'):
                raise CheckError(f'{where}: cannot read the slack line "{line}"')
            slack = number(fields[4], where)
            if fields[1] == 'min':
                end = plain(fields[5])
                if end in ends:
                    raise CheckError(f'{where}: second hold slack at {end}')
                ends[end] = (slack, plain(fields[6]), where)
        elif fields[0] == 'worst' and len(fields) >= 2 and fields[1] == 'min':
            if len(fields) != 3:
                raise CheckError(f'{where}: cannot read the worst line "{line}"')
            worst = number(fields[2], where)
    if not ended:
        raise CheckError(f'{path}: no end record, so the file is cut short')
    if not ends or worst is None:
        raise CheckError(f'{path}: no hold slack lines or no worst hold slack')
    lowest = min(slack for slack, _, _ in ends.values())
    if abs(lowest - worst) > 1e-6:
        raise CheckError(f'{path}: the lowest endpoint hold slack {lowest} differs from the worst {worst}')
    return ends


def describe(rows):
    errors = [row['error'] for row in rows]
    if not errors:
        return {'links': 0}
    worst = max(rows, key=lambda row: row['error'])
    best = min(rows, key=lambda row: row['error'])
    return {
        'links': len(errors),
        'mean_ns': statistics.fmean(errors),
        'standard_deviation_ns': statistics.stdev(errors) if len(errors) > 1 else 0.0,
        'worst_optimism_ns': worst['error'],
        'worst_optimism_link': f"{tables.pin_name(worst['from'])} -> {tables.pin_name(worst['to'])}",
        'most_pessimistic_ns': best['error'],
        'mean_plus_3_sd_ns': statistics.fmean(errors) + 3 * (statistics.stdev(errors) if len(errors) > 1 else 0.0),
    }


def show(label, figures):
    if figures['links'] == 0:
        progress(f'{label}: no links')
        return
    progress(f"{label}: {figures['links']} links, mean {figures['mean_ns'] * 1000:+.1f} ps, "
             f"standard deviation {figures['standard_deviation_ns'] * 1000:.1f} ps, "
             f"worst optimism {figures['worst_optimism_ns'] * 1000:+.1f} ps ({figures['worst_optimism_link']}), "
             f"most pessimistic {figures['most_pessimistic_ns'] * 1000:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(
        description='Hold slack predicted at the hold-cell step against sign-off, for every chain link')
    parser.add_argument('--results', required=True, help='results folder of a finished clutha variant')
    parser.add_argument('--signoff', required=True, help='sign-off output folder for that variant')
    parser.add_argument('--out', required=True, help='folder for hold_compare.csv and summary.json')
    parser.add_argument('--mode', default='shift', help='sign-off mode (default shift)')
    options = parser.parse_args()

    try:
        results, signoff = options.results, options.signoff
        holdfix = os.path.join(results, 'clutha_holdfix')
        views = os.path.join(results, 'clutha_holdfix.views')

        # Check that sign-off timed this database
        final_odb = os.path.join(results, '6_final.odb')
        report_path = os.path.join(signoff, 'report.json')
        timed = [digest for path, digest in read_json(report_path).get('inputs', {}).items()
                 if os.path.basename(path) == '6_final.odb']
        if len(timed) != 1:
            raise CheckError(f'{report_path}: no single 6_final.odb among the inputs')
        progress(f'hashing {final_odb}')
        if timed[0] != sha256(final_odb):
            raise CheckError(f'{report_path}: sign-off timed another 6_final.odb than {final_odb}')

        # Read the links, the hold-cell step's slacks and plan, and sign-off's slacks
        scandef_path = os.path.join(results, 'clutha_reorder', 'scan.def')
        links = tables.chain_links(scandef_path)
        progress(f'{len(links)} chain links in {scandef_path}')
        links_path = os.path.join(views, 'links.txt')
        corner, liberty_files, uncertainty, holds = read_links_view(links_path)
        progress(f'{len(holds)} {corner} link slacks in {links_path}, hold uncertainty record: '
                 f'{"none" if uncertainty is None else uncertainty}')
        margin, fixes = read_holdfix(holdfix)
        progress(f'{len(fixes)} links fixed with {sum(len(f["cells"]) for f in fixes.values())} cells '
                 f'at a {margin:.3f} ns margin')
        fast_folders = sorted(name for name in os.listdir(os.path.join(signoff, 'timing', options.mode))
                              if name.startswith('fast'))
        if len(fast_folders) != 1:
            raise CheckError(f'{signoff}/timing/{options.mode}: expected one fast corner, found {fast_folders}')
        facts = os.path.join(signoff, 'timing', options.mode, fast_folders[0], 'sta.tsv')
        ends = read_signoff(facts)
        progress(f'{len(ends)} hold endpoints in {facts}')

        # Find the cells on each link at the hold-cell step and in the final netlist
        library = liberty.Library()
        for path in liberty_files:
            progress(f'reading {path}')
            library.read(path)
        before = Design(tables.DesignView(os.path.join(views, 'design.txt')).netlist(), library)
        final_path = os.path.join(signoff, 'layout', 'final.v')
        progress(f'reading {final_path}')
        after = Design(netlist_reader.read(final_path), library)

        # Pair every link with its prediction and its sign-off slack
        rows = []
        unused_fixes = set(fixes)
        for link in links:
            key = tuple(link['from']) + tuple(link['to'])
            label = f"{tables.pin_name(link['from'])} -> {tables.pin_name(link['to'])}"
            if key not in holds:
                raise CheckError(f'{links_path}: no {corner} link {label}')
            fix = fixes.get(key)
            unused_fixes.discard(key)
            if fix and abs(fix['hold_fast'] - holds[key]) > 0.00051:
                raise CheckError(f'{holdfix}/holdfix.rpt: {label} has {fix["hold_fast"]} ns, the links view {holds[key]} ns')
            end = tables.pin_name(link['to'])
            if end not in ends:
                raise CheckError(f'{facts}: no hold slack at {end}, the end of {label}')
            slack, startpoint, where = ends[end]
            launcher = link['from'][1] if link['from'][0] == 'PIN' else link['from'][0]
            started = startpoint if link['from'][0] == 'PIN' else startpoint.rsplit('/', 1)[0]
            if started != launcher:
                raise CheckError(f'{where}: the worst hold path to {end} starts at {startpoint}, not at the link\'s '
                                 f'launcher {launcher}, so sign-off does not time this link here')
            cells_before = tables.cells_between(before, link)
            cells_after = tables.cells_between(after, link)
            if cells_before is None or cells_after is None:
                raise CheckError(f'{label} is not a buffered link in the '
                                 f'{"hold-cell step" if cells_before is None else "final"} netlist')
            planned = fix['cells'] if fix else []
            added = [cell for cell in cells_after if cell not in cells_before]
            changed = (any(cell not in cells_after for cell in cells_before) or len(added) != len(planned)
                       or any(not cell.startswith('clutha_hold_') for cell in added))
            predicted = holds[key] + (fix['delay'] if fix else 0.0)
            rows.append(dict(link, links_view=holds[key], planned=planned, delay=fix['delay'] if fix else 0.0,
                             predicted=predicted, signed_off=slack, error=predicted - slack,
                             cells_before=cells_before, cells_after=cells_after, changed=changed))
        if unused_fixes:
            raise CheckError(f'{holdfix}/holdfix.rpt: fixes on links that the SCANDEF does not have: '
                             + ', '.join(f'{k[2]} {k[3]}' for k in sorted(unused_fixes)))
        if len(holds) != len(links):
            raise CheckError(f'{links_path}: {len(holds)} {corner} links, the SCANDEF has {len(links)}')

        # Write the table
        os.makedirs(options.out, exist_ok=True)
        table_path = os.path.join(options.out, 'hold_compare.csv')
        with open(table_path, 'w', encoding='utf-8', newline='') as handle:
            handle.write(f'# written by {GENERATOR} from {os.path.abspath(results)} and {os.path.abspath(facts)}\n')
            writer = csv.writer(handle)
            writer.writerow(['chain', 'segment', 'kind', 'from', 'to', 'links_view_hold_ns', 'planned_cells',
                             'planned_delay_ns', 'predicted_hold_ns', 'signed_off_hold_ns',
                             'predicted_minus_signed_off_ns', 'cells_at_holdfix', 'cells_final', 'changed_after_holdfix'])
            for row in rows:
                writer.writerow([row['chain'], row['segment'], row['kind'], tables.pin_name(row['from']),
                                 tables.pin_name(row['to']), f"{row['links_view']:.4f}", ' '.join(row['planned']),
                                 f"{row['delay']:.4f}", f"{row['predicted']:.4f}", f"{row['signed_off']:.6f}",
                                 f"{row['error']:.4f}", ' '.join(row['cells_before']), ' '.join(row['cells_after']),
                                 int(row['changed'])])
        progress(f'table of {len(rows)} links in {table_path}')

        # Summarise the error, positive where the prediction was optimistic
        unchanged = [row for row in rows if not row['changed']]
        summary = {
            'generator': GENERATOR,
            'results': os.path.abspath(results),
            'signoff_facts': os.path.abspath(facts),
            'corner': fast_folders[0],
            'hold_margin_ns': margin,
            'links_view_hold_uncertainty_ns': uncertainty,
            'links': len(rows),
            'links_with_planned_cells': sum(bool(row['planned']) for row in rows),
            'links_changed_after_holdfix': [f"{tables.pin_name(row['from'])} -> {tables.pin_name(row['to'])}"
                                            for row in rows if row['changed']],
            'signed_off_below_margin': sum(row['signed_off'] < margin for row in rows),
            'signed_off_below_zero': sum(row['signed_off'] < 0 for row in rows),
            'all_links': describe(rows),
            'unchanged_links': describe(unchanged),
            'unchanged_by_kind': {kind: describe([row for row in unchanged if row['kind'] == kind]) for kind in KINDS},
        }
        with open(os.path.join(options.out, 'summary.json'), 'w', encoding='utf-8') as handle:
            json.dump(summary, handle, indent=2)
            handle.write('\n')
        progress('error is the predicted less the signed-off hold slack, positive where the prediction was optimistic')
        show('all links', summary['all_links'])
        show('links unchanged after the hold-cell step', summary['unchanged_links'])
        for kind in KINDS:
            show(f'  {kind}', summary['unchanged_by_kind'][kind])
        progress(f"links changed after the hold-cell step: {len(summary['links_changed_after_holdfix'])} "
                 f"{summary['links_changed_after_holdfix']}")
        progress(f"signed off below the {margin:.3f} ns margin: {summary['signed_off_below_margin']}, "
                 f"below zero: {summary['signed_off_below_zero']}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f'hold_compare: error: {error}', file=sys.stderr)
        return 2
    print('HOLD COMPARE WRITTEN')
    return 0


if __name__ == '__main__':
    sys.exit(main())
