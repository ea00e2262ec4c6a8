#!/usr/bin/env python3
# Shift-mode exceptions proved from the netlist

import argparse
import itertools
import os
import shutil
import subprocess
import sys
import tomllib
from collections import Counter, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'lib'))

from scancheck import setup as setup_file  # noqa: E402
from scancheck.errors import CheckError  # noqa: E402
from scancheck.function import Expr, strip_quotes  # noqa: E402
from scancheck.liberty import Library  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ENDPOINT_FLAGS = {'setup', 'hold', 'rise', 'fall', 'ignore_clock_latency'}
MAX_FREE = 12


def progress(message):
    print(f'exempt: {message}', flush=True)


class Dump:
    def __init__(self):
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.supplies = {}
        self.exceptions = {}
        self.cases = []
        self.commands = Counter()
        self.refused = []
        self.unparsed = []


def read_dump(path):
    try:
        with open(path, encoding='utf-8') as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'{path}: {error.strerror}') from None
    if not lines or lines[0] != 'exempt-dump 1':
        raise CheckError(f'{path}:1: expected "exempt-dump 1"')
    dump = Dump()
    ended = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(' ')
        key = fields[0]
        if ended:
            raise CheckError(f'{path}:{number}: text after the end record')
        if key == 'database' and len(fields) == 2:
            continue
        if key == 'unparsed':
            dump.unparsed.append(line[len('unparsed '):])
        elif key == 'exception' and len(fields) == 5:
            flags = set() if fields[3] == '-' else set(fields[3].split(','))
            dump.exceptions[int(fields[1])] = {'command': fields[2], 'flags': flags, 'value': fields[4],
                                               'points': []}
        elif key == 'point' and len(fields) == 5 and int(fields[1]) in dump.exceptions:
            dump.exceptions[int(fields[1])]['points'].append((fields[2], fields[3], fields[4]))
        elif key == 'case' and len(fields) == 4:
            dump.cases.append((fields[1], fields[2], fields[3]))
        elif key == 'command' and len(fields) == 2:
            dump.commands[fields[1]] += 1
        elif key == 'refused' and len(fields) == 2:
            dump.refused.append(fields[1])
        elif key == 'supply' and len(fields) == 3:
            dump.supplies[fields[1]] = fields[2]
        elif key == 'port' and len(fields) == 4:
            dump.ports[fields[1]] = (fields[2], None if fields[3] == '-' else fields[3])
        elif key == 'inst' and len(fields) == 3:
            dump.masters[fields[1]] = fields[2]
        elif key == 'pin' and len(fields) == 5 and fields[1] in dump.masters:
            dump.pins[(fields[1], fields[2])] = (fields[3], None if fields[4] == '-' else fields[4])
        elif key == 'end' and len(fields) == 3:
            if int(fields[1]) != len(dump.exceptions) or int(fields[2]) != len(dump.masters):
                raise CheckError(f'{path}:{number}: end record counts {fields[1]} exceptions and {fields[2]} '
                                 f'instances, the dump has {len(dump.exceptions)} and {len(dump.masters)}')
            ended = True
        else:
            raise CheckError(f'{path}:{number}: unreadable line "{line[:200]}"')
    if not ended:
        raise CheckError(f'{path}: no end record, so the dump is cut short')
    return dump


def assignments(names):
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))


def depends(expr, pin, fixed):
    """Whether expr changes with pin for some value of its other free names, the fixed ones held."""
    if pin not in expr.names:
        return False
    free = [n for n in expr.names if n != pin and n not in fixed]
    if len(free) > MAX_FREE:
        return True
    for values in assignments(free):
        values.update(fixed)
        values[pin] = 0
        low = expr.evaluate(values)
        values[pin] = 1
        if expr.evaluate(values) != low:
            return True
    return False


def constant(expr, fixed):
    """The value of expr when it is the same for every value of its free names, else None."""
    free = [n for n in expr.names if n not in fixed]
    if len(free) > MAX_FREE:
        return None
    seen = set()
    for values in assignments(free):
        values.update(fixed)
        seen.add(expr.evaluate(values))
        if len(seen) > 1:
            return None
    return seen.pop()


class Master:
    """What the check reads from one Liberty cell."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = 'none'
        self.inputs = set()
        self.outputs = {}
        self.flops = []
        self.latches = []
        self.table = None
        self.scan_enable = None
        self.gate_pins = {}
        if cell is None:
            return
        self.inputs = {p.name for p in cell.pins.values() if p.direction in ('input', 'inout')}
        output_pins = [p for p in cell.pins.values() if p.direction in ('output', 'inout')]

        def parse(text):
            return Expr(strip_quotes(text)) if text and strip_quotes(text) else None

        for pin in output_pins:
            text = pin.function or pin.attrs.get('state_function')
            self.outputs[pin.name] = parse(text) if text and not pin.three_state else None
        for flop in cell.flops:
            self.flops.append({key: parse(flop.get(key)) for key in ('clocked_on', 'next_state', 'clear', 'preset')}
                              | {'state': [s.strip() for s in flop['state']]})
        for latch in cell.latches:
            self.latches.append({key: parse(latch.get(key)) for key in ('enable', 'data_in', 'clear', 'preset')}
                                | {'state': [s.strip() for s in latch['state']]})
        for pin, signal in cell.test_signals.items():
            if signal == 'test_scan_enable':
                self.scan_enable = (pin, 1)
            elif signal == 'test_scan_enable_inverted':
                self.scan_enable = (pin, 0)
        if cell.clock_gate:
            self.kind = 'clock_gate'
            for pin in cell.pins.values():
                for role in ('clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_clock_pin',
                             'clock_gate_out_pin'):
                    if pin.attrs.get(role, '').strip('"') == 'true':
                        self.gate_pins[role] = pin.name
            if len(cell.statetables) == 1:
                self.table = read_statetable(cell.statetables[0], cell.name)
        elif self.flops and not cell.statetable and not self.latches:
            self.kind = 'flop'
        elif self.latches and not cell.statetable and not self.flops:
            self.kind = 'latch'
        elif cell.statetable or self.flops or self.latches:
            self.kind = 'statetable'
        elif not output_pins:
            self.kind = 'sink'
        elif all(self.outputs.values()):
            self.kind = 'logic'
        elif any(p.three_state for p in output_pins):
            self.kind = 'tristate'
        else:
            self.kind = 'macro'

    def asynchronous(self):
        groups = self.flops + self.latches
        return [(g, key) for g in groups for key in ('clear', 'preset') if g[key] is not None]


def read_statetable(group, name):
    """Rows of (input levels, state levels, next) from a statetable of level-sensitive inputs."""
    rows = []
    for text in group['table'].split(','):
        parts = [part.split() for part in text.split(':')]
        if len(parts) != 3 or len(parts[0]) != len(group['inputs']) or len(parts[1]) != len(group['states']) \
                or len(parts[2]) != len(group['states']):
            raise CheckError(f'{name}: unreadable statetable row "{text.strip()}"')
        for symbol in parts[0] + parts[1]:
            if symbol not in ('L', 'H', '-'):
                raise CheckError(f'{name}: statetable symbol {symbol} is not a level')
        rows.append(parts)
    return {'inputs': group['inputs'], 'states': group['states'], 'rows': rows}


def next_states(table, values, state):
    """The next internal state for input and state values, or None where no row or an unknown result."""
    for inputs, current, result in table['rows']:
        if all(s == '-' or (s == 'H') == bool(values[n]) for s, n in zip(inputs, table['inputs'])) \
                and all(s == '-' or (s == 'H') == bool(v) for s, v in zip(current, state)):
            found = []
            for symbol, now in zip(result, state):
                if symbol == 'L':
                    found.append(0)
                elif symbol == 'H':
                    found.append(1)
                elif symbol == 'N':
                    found.append(now)
                else:
                    return None
            return tuple(found)
    return None


class Model:
    def __init__(self, dump, library, setup):
        self.dump = dump
        self.setup = setup
        self.masters = {}
        self.drivers = {}
        self.sinks = {}
        self.instance_pins = {}
        self.constants = {}
        self.forced = {}
        self.forced_flops = {}
        for (inst, pin), (iotype, net) in dump.pins.items():
            self.instance_pins.setdefault(inst, {})[pin] = net
        for name in set(dump.masters.values()):
            self.masters[name] = Master(library.get(name))
        for (inst, pin), (iotype, net) in dump.pins.items():
            if net is None:
                continue
            master = self.master(inst)
            if master.cell is not None and pin not in master.inputs and pin not in master.outputs:
                continue
            if pin in master.outputs or (master.cell is None and iotype in ('OUTPUT', 'INOUT')):
                self.drivers.setdefault(net, []).append(('pin', inst, pin))
            else:
                self.sinks.setdefault(net, []).append(('pin', inst, pin))
        for port, (iotype, net) in dump.ports.items():
            if net is None:
                continue
            if iotype in ('INPUT', 'INOUT'):
                self.drivers.setdefault(net, []).append(('port', port, None))
            if iotype in ('OUTPUT', 'INOUT'):
                self.sinks.setdefault(net, []).append(('port', port, None))
        self.propagate()

    def master(self, inst):
        return self.masters[self.dump.masters[inst]]

    def net(self, inst, pin):
        return self.instance_pins.get(inst, {}).get(pin)

    def fixed(self, inst, skip=None):
        values = {}
        for pin, net in self.instance_pins.get(inst, {}).items():
            if pin != skip and net in self.constants:
                values[pin] = self.constants[net]
        return values

    def driver_text(self, net):
        drivers = self.drivers.get(net, [])
        if not drivers:
            return 'nothing'
        return ', '.join(f'port {d[1]}' if d[0] == 'port' else f'{d[1]}/{d[2]}' for d in drivers)

    def propagate(self):
        """Shift-mode constants from the register's forced outputs, tie cells and supply nets."""
        for net, kind in self.dump.supplies.items():
            self.constants[net] = 1 if kind == 'POWER' else 0
        for pattern, value in self.setup.shift_values:
            matched = [i for i in self.dump.masters if setup_file.pattern_match(pattern, i)]
            if not matched:
                raise CheckError(f'{self.setup.path}: shift_value pattern {pattern} matches no instance')
            for inst in matched:
                if not self.setup.is_register(inst):
                    raise CheckError(f'{self.setup.path}: shift_value pattern {pattern} matches {inst}, '
                                     'which no register pattern names')
                master = self.master(inst)
                if master.kind != 'flop':
                    raise CheckError(f'{inst} ({self.dump.masters[inst]}) has a shift value but is no flip-flop')
                state = master.flops[0]['state']
                for pin, expr in master.outputs.items():
                    net = self.net(inst, pin)
                    if expr is None or net is None:
                        continue
                    if expr.names == [state[0]]:
                        output = expr.evaluate({state[0]: value})
                    elif len(state) > 1 and expr.names == [state[1]]:
                        output = expr.evaluate({state[1]: 1 - value})
                    else:
                        continue
                    self.constants[net] = output
                    self.forced[net] = (inst, pin)
                self.forced_flops[inst] = value
        waiting = deque(inst for inst, master in self.dump.masters.items()
                        if self.masters[master].kind == 'logic')
        queued = set(waiting)
        while waiting:
            inst = waiting.popleft()
            queued.discard(inst)
            master = self.master(inst)
            fixed = self.fixed(inst)
            for pin, expr in master.outputs.items():
                net = self.net(inst, pin)
                if net is None or net in self.constants or len(self.drivers.get(net, [])) != 1:
                    continue
                value = constant(expr, fixed)
                if value is None:
                    continue
                self.constants[net] = value
                for kind, sink, _ in self.sinks.get(net, []):
                    if kind == 'pin' and sink not in queued and self.master(sink).kind == 'logic':
                        waiting.append(sink)
                        queued.add(sink)

    def dead(self, inst, pin):
        """Why a value at a sequential or macro input cannot reach the cell's state or outputs, or None."""
        master = self.master(inst)
        fixed = self.fixed(inst, skip=pin)
        if master.kind in ('flop', 'latch'):
            for expr in master.outputs.values():
                if expr is None or depends(expr, pin, fixed):
                    return None
            for group in master.flops:
                for key in ('clear', 'preset', 'clocked_on'):
                    if group[key] is not None and depends(group[key], pin, fixed):
                        return None
                held = group['clocked_on'] is not None and constant(group['clocked_on'], fixed) is not None
                if group['next_state'] is not None and depends(group['next_state'], pin, fixed) and not held:
                    return None
            for group in master.latches:
                for key in ('clear', 'preset', 'enable'):
                    if group[key] is not None and depends(group[key], pin, fixed):
                        return None
                closed = group['enable'] is not None and constant(group['enable'], fixed) == 0
                if group['data_in'] is not None and depends(group['data_in'], pin, fixed) and not closed:
                    return None
            return 'its function ignores it under the shift-mode constants'
        if master.kind == 'clock_gate':
            return self.gate_ignores(inst, pin)
        if master.kind == 'sink':
            return 'the cell has no outputs'
        return None

    def gate_ignores(self, inst, pin):
        master = self.master(inst)
        table = master.table
        if table is None:
            return None
        fixed = self.fixed(inst, skip=pin)
        for output, expr in master.outputs.items():
            if expr is None:
                return None
            names = [n for n in expr.names if n not in table['states']]
            if pin in names and depends(expr, pin, fixed):
                return None
        free = [n for n in table['inputs'] if n != pin and n not in fixed]
        for values in assignments(free):
            values.update({n: v for n, v in fixed.items() if n in table['inputs']})
            for state in itertools.product((0, 1), repeat=len(table['states'])):
                values[pin] = 0
                low = next_states(table, values, state)
                values[pin] = 1
                high = next_states(table, values, state)
                if low is None or high is None or low != high:
                    return None
        return 'its statetable ignores it under the shift-mode constants'

    def live_outputs(self, inst, pin):
        """The output nets of a logic cell that change with an input pin under the shift-mode constants."""
        master = self.master(inst)
        fixed = self.fixed(inst, skip=pin)
        found = []
        for output, expr in master.outputs.items():
            net = self.net(inst, output)
            if net is None or net in self.constants:
                continue
            if expr is None or depends(expr, pin, fixed):
                found.append(net)
        return found

    def reach(self, nets):
        """The pins and ports that a change on the nets reaches in shift mode, through logic cells only."""
        stops = []
        seen = set()
        waiting = deque(n for n in nets if n is not None and n not in self.constants)
        seen.update(waiting)
        while waiting:
            net = waiting.popleft()
            for kind, name, pin in self.sinks.get(net, []):
                if kind == 'port':
                    stops.append(('port', name, None))
                    continue
                master = self.master(name)
                if master.kind in ('logic', 'tristate'):
                    for output in self.live_outputs(name, pin):
                        if output not in seen:
                            seen.add(output)
                            waiting.append(output)
                else:
                    stops.append(('pin', name, pin))
        return stops


def pin_text(stop):
    return f'port {stop[1]}' if stop[0] == 'port' else f'{stop[1]}/{stop[2]}'


class Check:
    def __init__(self, model, exempted):
        self.model = model
        self.exempted = exempted
        self.verdicts = {}

    def stop_fault(self, stop):
        """Why a place that an exempted cell's state reaches in shift mode breaks the argument, or None."""
        if stop[0] == 'port':
            return f'reaches output port {stop[1]}'
        inst, pin = stop[1], stop[2]
        if (inst, pin) in self.exempted:
            return None
        model = self.model
        master = model.master(inst)
        if master.cell is None:
            return f'reaches {inst}/{pin}, whose cell {model.dump.masters[inst]} has no Liberty view'
        if model.dead(inst, pin):
            return None
        for group, key in master.asynchronous():
            if depends(group[key], pin, model.fixed(inst, skip=pin)):
                return f'reaches the asynchronous pin {inst}/{pin}'
        clocks = [g['clocked_on'] for g in master.flops] + [g['enable'] for g in master.latches]
        if any(c is not None and pin in c.names for c in clocks) or pin == master.gate_pins.get('clock_gate_clock_pin'):
            return f'reaches the clock pin {inst}/{pin}'
        return f'reaches {inst}/{pin} ({model.dump.masters[inst]}), which is timed in shift mode'

    def contained(self, inst):
        """Faults where the cell's state reaches beyond the exempted inputs in shift mode."""
        model = self.model
        master = model.master(inst)
        nets = [model.net(inst, pin) for pin in master.outputs]
        faults = []
        for stop in model.reach(nets):
            fault = self.stop_fault(stop)
            if fault and fault not in faults:
                faults.append(fault)
        return faults

    def endpoint(self, inst, pin):
        """Return (kind, fault or None, reason) for one exempted data input."""
        model = self.model
        master = model.master(inst)
        cell = model.dump.masters[inst]
        if master.cell is None:
            return 'unknown', f'cell {cell} has no Liberty view', ''
        if pin not in master.inputs:
            return 'unknown', f'{pin} is not an input of {cell}', ''
        if master.kind == 'flop' and master.scan_enable and pin != master.scan_enable[0]:
            enable, active = master.scan_enable
            net = model.net(inst, enable)
            value = model.constants.get(net)
            if value != active:
                state = 'not constant' if value is None else f'constant {value}'
                return 'scan flop data', (f'scan enable {enable} is {state} in shift mode, driven from '
                                          f'{model.driver_text(net)}'), ''
            if not model.dead(inst, pin):
                text = ' or '.join(g['next_state'].text for g in master.flops if g['next_state'])
                return 'scan flop data', f'{cell} next_state "{text}" lets {pin} through with {enable}={active}', ''
            return 'scan flop data', None, f'{enable}={active} and next_state ignores {pin}'
        if master.kind == 'clock_gate':
            enable = master.gate_pins.get('clock_gate_enable_pin')
            test = master.gate_pins.get('clock_gate_test_pin')
            if pin != enable:
                return 'clock gate enable', f'{pin} is not the enable pin of {cell}', ''
            if test is None:
                return 'clock gate enable', f'{cell} has no test enable, so {pin} always gates the clock', ''
            value = model.constants.get(model.net(inst, test))
            if value is None:
                return 'clock gate enable', (f'test enable {test} is not constant in shift mode, driven from '
                                             f'{model.driver_text(model.net(inst, test))}'), ''
            if master.table is None:
                return 'clock gate enable', f'{cell} has no statetable that the check can read', ''
            if not model.dead(inst, pin):
                return 'clock gate enable', (f'{cell} statetable lets {pin} change the gated clock with '
                                             f'{test}={value}'), ''
            return 'clock gate enable', None, f'{test}={value} and the statetable ignores {pin}'
        if master.kind in ('flop', 'latch', 'macro', 'sink'):
            kind = {'flop': 'non-scan flop data', 'latch': 'latch data'}.get(master.kind, 'macro input')
            reason = model.dead(inst, pin)
            if reason:
                return kind, None, reason
            if inst not in self.verdicts:
                self.verdicts[inst] = self.contained(inst)
            faults = self.verdicts[inst]
            if faults:
                more = f' and {len(faults) - 1} more' if len(faults) > 1 else ''
                return kind, f'the state of {inst} {faults[0]}{more}', ''
            return kind, None, 'what the cell holds reaches only exempted inputs in shift mode'
        return 'unknown', f'{cell} is a {master.kind} cell, and no argument covers its inputs', ''

    def reset_port(self, port):
        """Return (fault lines, note lines) for a reset port whose hold or bound is exempted."""
        model = self.model
        iotype, net = model.dump.ports.get(port, (None, None))
        if iotype is None:
            return [f'the SDC names port {port}, which the netlist lacks'], []
        if iotype != 'INPUT':
            return [f'{port} is an {iotype.lower()} port, not a reset input'], []
        if net is None or net in model.constants:
            return [], [f'{port} is not connected or is constant']
        stops = model.reach([net])
        registers = []
        faults = []
        for stop in stops:
            if stop[0] == 'port':
                faults.append(f'{port} reaches output port {stop[1]}')
                continue
            inst, pin = stop[1], stop[2]
            master = model.master(inst)
            fixed = model.fixed(inst, skip=pin)
            if any(depends(group[key], pin, fixed) for group, key in master.asynchronous()):
                registers.append((inst, pin))
            elif (inst, pin) not in self.exempted and not model.dead(inst, pin):
                faults.append(f'{port} reaches {inst}/{pin} ({model.dump.masters[inst]}) with its hold check dropped')

        # A port that resets a forced register flop away from its shift value cannot be asserted in shift mode
        for inst, pin in registers:
            active = self.resets_forced(port, inst, pin)
            if active is not None:
                return [], [f'{port} at {active} resets {inst} away from its shift value through {pin}, so it is '
                            f'held at {1 - active} throughout shift mode ({len(registers)} asynchronous pins '
                            'reached in all)']
        notes = []
        for inst, pin in registers:
            if inst not in self.verdicts:
                self.verdicts[inst] = self.contained(inst)
            if self.verdicts[inst]:
                faults.append(f'{port} can still reset {inst} through {pin} in shift mode, and its state '
                              f'{self.verdicts[inst][0]}')
            else:
                notes.append(f'{port} can reset {inst} through {pin}; what it holds reaches only exempted inputs '
                             'in shift mode')
        return faults, notes

    def resets_forced(self, port, inst, pin):
        """The port value that resets a forced flop out of its shift value through buffers and inverters, or None."""
        model = self.model
        if inst not in model.forced_flops:
            return None
        master = model.master(inst)
        net = model.net(inst, pin)
        parity = 0
        for _ in range(256):
            drivers = model.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            kind, name, out = drivers[0]
            if kind == 'port':
                break
            driver = model.master(name)
            expr = driver.outputs.get(out)
            if driver.kind != 'logic' or expr is None or len(expr.names) != 1:
                return None
            table = expr.table()
            if table == (1, 0):
                parity ^= 1
            elif table != (0, 1):
                return None
            net = model.net(name, expr.names[0])
        else:
            return None
        if name != port:
            return None
        group = master.flops[0]
        shift = model.forced_flops[inst]
        for active in (0, 1):
            values = {pin: active ^ parity}
            for key, state in (('clear', 0), ('preset', 1)):
                expr = group[key]
                if expr is not None and set(expr.names) == {pin} and expr.evaluate(values) and state != shift:
                    other = group['preset' if key == 'clear' else 'clear']
                    if other is None or (set(other.names) <= {pin} and not other.evaluate(values)):
                        return active
        return None


def read_mode(config, mode):
    try:
        with open(config, 'rb') as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f'{config}: {error.strerror}') from None
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f'{config}: {error}') from None
    for entry in data.get('mode', []):
        if entry.get('name') == mode:
            sdc = entry.get('sdc')
            if not sdc:
                raise CheckError(f'{config}: mode {mode} names no SDC')
            return list(sdc), {str(k): str(v) for k, v in entry.get('vars', {}).items()}
    raise CheckError(f'{config}: no mode named {mode}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--odb', required=True, help='the routed database')
    parser.add_argument('--setup', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--config', help='sign-off configuration whose mode gives the SDC and its variables')
    parser.add_argument('--mode', default='shift')
    parser.add_argument('--sdc', action='append', default=[], help='SDC file, instead of --config')
    parser.add_argument('--var', action='append', default=[], help='NAME=VALUE for the SDC, with --sdc')
    parser.add_argument('--root', default=ROOT, help='folder that the SDC is read from')
    parser.add_argument('--out', required=True, help='folder for the dump')
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    faults = []

    def fault(message):
        faults.append(message)
        print(f'exempt: FAIL {message}', flush=True)

    try:
        if shutil.which('openroad') is None:
            raise CheckError('openroad is not on PATH')
        for path in [args.odb, args.setup] + args.liberty:
            if not os.path.isfile(path):
                raise CheckError(f'missing {path}')
        if args.config:
            if args.sdc or args.var:
                raise CheckError('give either --config or --sdc and --var')
            sdc, variables = read_mode(args.config, args.mode)
        else:
            sdc = args.sdc
            variables = dict(v.split('=', 1) for v in args.var if '=' in v)
            if len(variables) != len(args.var):
                raise CheckError('--var takes NAME=VALUE')
        if not sdc:
            raise CheckError('no SDC: give --config or --sdc')
        for path in sdc:
            if not os.path.isfile(os.path.join(args.root, path)):
                raise CheckError(f'missing SDC {path} under {args.root}')
        setup = setup_file.read(args.setup)
        os.makedirs(args.out, exist_ok=True)

        # Dump the exceptions as the timer holds them and the netlist in a fresh openroad process
        out = os.path.join(args.out, 'exempt.dump')
        written = os.path.join(args.out, 'written.sdc')
        log = os.path.join(args.out, 'dump.log')
        for path in (out, written):
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, EXEMPT_ODB=os.path.abspath(args.odb), EXEMPT_OUT=os.path.abspath(out),
                   EXEMPT_LIBERTY=' '.join(os.path.abspath(p) for p in args.liberty),
                   EXEMPT_SDC=' '.join(sdc), EXEMPT_ROOT=os.path.abspath(args.root),
                   EXEMPT_WRITTEN=os.path.abspath(written),
                   EXEMPT_VARS=' '.join(f'{k} {v}' for k, v in variables.items()))
        progress(f'reading {args.odb} with {" ".join(sdc)} '
                 f'{" ".join(f"{k}={v}" for k, v in variables.items())}'.rstrip())
        try:
            with open(log, 'w', encoding='utf-8') as handle:
                status = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', '2',
                                         os.path.join(HERE, 'dump.tcl')], env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'the dump ran past {args.timeout} s (see {log})') from None
        if status != 0 or not os.path.isfile(out):
            raise CheckError(f'the dump failed with exit status {status} (see {log})')
        dump = read_dump(out)
        for line in dump.unparsed:
            raise CheckError(f'unparsed line in the written SDC: {line}')
        library = Library()
        for path in args.liberty:
            library.read(path)
        progress(f'{len(dump.masters)} instances, {len(dump.exceptions)} path exceptions, '
                 f'{len(dump.cases)} case analyses, other constraints: '
                 f'{", ".join(f"{c} {n}" for c, n in sorted(dump.commands.items())) or "none"}')
        for command in dump.refused:
            fault(f'the SDC holds {command}, an exception kind that the check cannot prove')

        model = Model(dump, library, setup)
        progress(f'{len(model.constants)} nets constant under the setup\'s shift values '
                 f'({", ".join(f"{p}={v}" for p, v in setup.shift_values)}), ties and supplies')

        # Sort the exceptions into endpoint exemptions, reset-port exemptions and crossings between clocks
        exempted = {}
        reset_ports = {}
        crossings = []
        for number, exception in sorted(dump.exceptions.items()):
            command, flags, points = exception['command'], exception['flags'], exception['points']
            roles = {role for role, _, _ in points}
            kinds = {(role, kind) for role, kind, _ in points}
            label = f'{command}{"".join(" -" + f for f in sorted(flags))}'
            if command not in ('set_false_path', 'set_max_delay') or flags - ENDPOINT_FLAGS:
                fault(f'exception {number} ({label}) is of a kind that the check cannot prove')
            elif roles == {'to'} and kinds == {('to', 'pins')}:
                for _, _, name in points:
                    inst, _, pin = name.rpartition('/')
                    exempted.setdefault((inst, pin), []).append(label)
            elif roles == {'to'} and ('to', 'ports') in kinds:
                for _, kind, name in points:
                    if kind == 'ports':
                        fault(f'port {name}: exception {number} ({label}) exempts an output port, which no argument '
                              'covers')
            elif roles == {'from'} and kinds == {('from', 'ports')}:
                for _, _, name in points:
                    reset_ports.setdefault(name, []).append(label)
            elif roles == {'from', 'to'} and kinds == {('from', 'clocks'), ('to', 'clocks')}:
                starts = {n for r, _, n in points if r == 'from'}
                ends = {n for r, _, n in points if r == 'to'}
                if starts & ends:
                    fault(f'exception {number} ({label}) lies inside clock {" ".join(sorted(starts & ends))}, and '
                          'no argument covers a whole clock')
                else:
                    crossings.append(f'{label} from {" ".join(sorted(starts))} to {" ".join(sorted(ends))}')
            else:
                fault(f'exception {number} ({label}) with {", ".join(sorted(f"-{r} {k}" for r, k in kinds))} is '
                      'of a kind that the check cannot prove')

        # Check the case analysis against the setup's shift values
        for value, kind, name in dump.cases:
            if kind == 'pins':
                inst, _, pin = name.rpartition('/')
                net = model.net(inst, pin)
            else:
                net = dump.ports.get(name, (None, None))[1]
            if net is None:
                fault(f'case analysis {value} at {kind} {name}, which the netlist lacks')
            elif str(model.constants.get(net)) != value:
                fault(f'case analysis {value} at {name}, which the setup\'s shift values '
                      f'{"leave free" if net not in model.constants else "set to " + str(model.constants[net])}')

        # Prove each exempted data input dead or contained
        check = Check(model, exempted)
        tally = Counter()
        failed = Counter()
        report_path = os.path.join(args.out, 'exempt.rpt')
        report = open(report_path, 'w', encoding='utf-8')
        report.write('# endpoint\tkind\texceptions\tverdict\treason\n')
        for (inst, pin), labels in sorted(exempted.items()):
            if inst not in dump.masters:
                fault(f'{inst}/{pin}: exempted by {labels[0]}, but the netlist has no such instance')
                failed['unknown'] += 1
                continue
            kind, problem, reason = check.endpoint(inst, pin)
            tally[kind] += 1
            report.write(f'{inst}/{pin}\t{kind}\t{", ".join(labels)}\t{"fail" if problem else "pass"}\t'
                         f'{problem or reason}\n')
            if problem:
                failed[kind] += 1
                fault(f'{inst}/{pin} ({kind}, {labels[0]}): {problem}')
        report.close()
        progress(f'wrote the verdict of every exempted input to {report_path}')
        for kind in sorted(tally):
            progress(f'{kind}: {tally[kind]} exempted inputs, {tally[kind] - failed[kind]} proved, '
                     f'{failed[kind]} failed')
        if not exempted:
            progress('no exempted data inputs')

        # Prove that no reset port with an exempted hold or bound can reset a register in shift mode
        for port, labels in sorted(reset_ports.items()):
            problems, notes = check.reset_port(port)
            for note in notes[:8]:
                progress(f'{port}: {note}')
            if len(notes) > 8:
                progress(f'{port}: {len(notes) - 8} more registers of the same kind')
            for problem in problems:
                fault(f'port {port} ({", ".join(labels)}): {problem}')
            if not problems:
                progress(f'port {port} ({", ".join(labels)}): proved')
        for crossing in crossings:
            progress(f'not judged, crosses between clocks: {crossing}')
        progress(f'summary: {sum(tally.values())} exempted inputs, {sum(failed.values())} failed; '
                 f'{len(reset_ports)} reset ports; {len(crossings)} crossings between clocks not judged; '
                 f'{len(faults)} faults in all')
    except (CheckError, OSError) as error:
        print(f'exempt: ERROR {error}', flush=True)
        print('EXEMPT ERROR')
        return 2

    if faults:
        print(f'EXEMPT FAIL: {len(faults)} fault(s)')
        return 1
    print('EXEMPT PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
