#!/usr/bin/env python3
# Full-run summary
#
# Usage: flow/summarize_block.py [--root BUILD] BLOCK VARIANT...
#
# Reads each variant's sign-off report (BUILD/signoff/BLOCK-VARIANT/report.json),
# judge logs (BUILD/BLOCK/judge/VARIANT, BUILD/BLOCK/full/judge_VARIANT.log) and
# hold-cell count (BUILD/BLOCK/full/hold_cells_VARIANT.log) and prints Markdown
# tables. BUILD is build unless given. A missing report, or a figure that is
# missing or cannot be read, is printed as missing and makes the exit status 1.
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FIGURES = [
    ("cell_area_um2", "standard-cell area (um2)"),
    ("placed_cells", "placed cells"),
    ("wire_length_um", "signal wirelength (um)"),
    ("vias", "vias"),
    ("router_violations", "detailed-router violations"),
    ("drc_violations", "DRC violations"),
    ("clock_skew_ns", "clock skew (ns)"),
]
JUDGE_CHECKS = ["trace", "judge", "flush", "equiv", "undriven", "scan_wirelength", "kept", "exempt"]
HOLD_KINDS = ["repair_link", "repair_other", "clutha_link", "clutha_other"]
HOLD_LINE = re.compile(r"link_hold_cells (\w+)\s+(\d+) cells\s+([0-9.]+) um2$")
JUDGE_VERDICT = re.compile(r"judge_block: (\w+) (passed|FAILED)\b")
RERUN = re.compile(r"stock_r\d+$")

root = Path("build")
missing = []


def load_report(block, variant):
    path = root / "signoff" / f"{block}-{variant}" / "report.json"
    if not path.is_file():
        missing.append(str(path))
        return None
    return json.loads(path.read_text())


def figure(report, key, digits=3, group=None):
    if report is None:
        return "missing"
    if group and group not in report.get("checks", {}):
        return "not run"
    value = report.get("figures", {}).get(key)
    if value is None:
        missing.append(f"{report.get('name')}:{key}")
        return "missing"
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def slack_text(report):
    if report is None:
        return ""
    check = report.get("checks", {}).get("slack")
    if check is None:
        return "slack not run"
    fails = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
    return "; ".join(fails)


def judge_line(block, variant, name):
    log = root / block / "judge" / variant / f"{name}.log"
    if not log.is_file():
        # The stock stitcher writes no SCANDEF that the engine reads, so the judge does not trace its chains
        if name == "trace" and (variant == "stock" or RERUN.match(variant)):
            return "not run (no SCANDEF)"
        return lacking(log, "no log")
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.search(r"\b(PASS|FAIL)\b", line) or "every chain" in line]
    return verdicts[-1].strip() if verdicts else lacking(log, "no verdict")


def lacking(source, what):
    missing.append(f"{source} ({what})")
    return "missing"


def number(report, key, digits=3):
    if report is None:
        return "missing"
    value = report.get("figures", {}).get(key)
    if value is None:
        return lacking(report.get("name"), key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return lacking(report.get("name"), f"{key} is {value!r}")
    return f"{value:.{digits}f}"


def link_hold_cells(block, variant):
    """Hold cells on chain links, engine and repair together, as count and area texts."""
    log = root / block / "full" / f"hold_cells_{variant}.log"
    if not log.is_file():
        return lacking(log, "no log"), "missing"
    kinds = {}
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("link_hold_cells"):
            continue
        match = HOLD_LINE.match(line.strip())
        if not match or match[1] not in HOLD_KINDS:
            return lacking(log, f"cannot read {line.strip()!r}"), "missing"
        kinds[match[1]] = (int(match[2]), float(match[3]))
    absent = [kind for kind in HOLD_KINDS if kind not in kinds]
    if absent:
        return lacking(log, "no " + ", ".join(absent)), "missing"
    engine, repair = kinds["clutha_link"], kinds["repair_link"]
    count = f"{engine[0] + repair[0]} ({engine[0]} engine, {repair[0]} repair)"
    return count, f"{engine[1] + repair[1]:.1f}"


def scan_wirelength(block, variant):
    log = root / block / "judge" / variant / "scan_wirelength.log"
    if not log.is_file():
        return lacking(log, "no log")
    values = re.findall(r"^scan_wirelength_um (\S+)$", log.read_text(errors="replace"), re.M)
    if not values:
        return lacking(log, "no scan_wirelength_um line")
    try:
        return f"{float(values[-1]):.0f}"
    except ValueError:
        return lacking(log, f"scan_wirelength_um is {values[-1]!r}")


def judge_verdict(block, variant, name):
    """A judge check's verdict as the judge's exit status gave it."""
    log = root / block / "full" / f"judge_{variant}.log"
    if not log.is_file():
        return lacking(log, "no log")
    verdicts = []
    for line in log.read_text(errors="replace").splitlines():
        match = JUDGE_VERDICT.match(line)
        if match and match[1] == name:
            verdicts.append(match[2])
    if not verdicts:
        # The stock stitcher writes no SCANDEF that the engine reads, so the judge does not trace its chains
        if name == "trace" and (variant == "stock" or RERUN.match(variant)):
            return "not run (no SCANDEF)"
        return lacking(log, f"no {name} verdict")
    return "pass" if verdicts[-1] == "passed" else "FAIL"


def comparison(block, variants, reports):
    print("\n| figure | " + " | ".join(variants) + " |")
    print("|---|" + "---|" * len(variants))
    hold = {v: link_hold_cells(block, v) for v in variants}
    rows = [
        ("hold cells on chain links", [hold[v][0] for v in variants]),
        ("their area (um2)", [hold[v][1] for v in variants]),
        ("standard-cell area (um2)", [number(reports[v], "cell_area_um2", 1) for v in variants]),
    ]
    for mode, check, label in (("shift", "setup", "shift setup"), ("shift", "hold", "shift hold"),
                               ("func", "setup", "functional setup")):
        for corner in CORNERS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            rows.append((f"{label} {corner.split('_')[0]} (ns)", [number(reports[v], key) for v in variants]))
    rows.append(("scan wirelength (um)", [scan_wirelength(block, v) for v in variants]))
    rows.append(("trace", [judge_verdict(block, v, "trace") for v in variants]))
    rows.append(("flush", [judge_verdict(block, v, "flush") for v in variants]))
    for label, cells in rows:
        print(f"| {label} | " + " | ".join(cells) + " |")


def main():
    global root
    parser = argparse.ArgumentParser(description="Summarize a block's full-size runs.")
    parser.add_argument("--root", default="build", help="build folder that holds BLOCK/ and signoff/")
    parser.add_argument("block")
    parser.add_argument("variants", nargs="+")
    args = parser.parse_args()
    root = Path(args.root)
    if not root.is_dir():
        print(f"summarize_block: no build folder {root}", file=sys.stderr)
        return 2
    block, variants = args.block, args.variants
    reports = {variant: load_report(block, variant) for variant in variants}

    # Verdicts
    print(f"# {block} full-run summary\n")
    print("| variant | sign-off verdict | failed checks |")
    print("|---|---|---|")
    for variant, report in reports.items():
        if report is None:
            print(f"| {variant} | missing | |")
            continue
        failed = [name for name, check in report["checks"].items() if check.get("status") not in ("pass", "n/a")]
        print(f"| {variant} | {report['verdict']} | {', '.join(failed)} |")

    # Variants side by side, the rerun-noise variants aside
    comparison(block, [v for v in variants if not RERUN.match(v)], reports)

    # Slack
    print("\n| variant | mode | " + " | ".join(f"setup {c.split('_')[0]} | hold {c.split('_')[0]}" for c in CORNERS) + " |")
    print("|---|---|" + "---|---|" * len(CORNERS))
    for variant, report in reports.items():
        for mode in ("func", "shift"):
            cells = []
            for corner in CORNERS:
                cells.append(figure(report, f"setup_slack_{mode}_{corner}_ns"))
                cells.append(figure(report, f"hold_slack_{mode}_{corner}_ns"))
            print(f"| {variant} | {mode} | " + " | ".join(cells) + " |")
    print()
    for variant, report in reports.items():
        text = slack_text(report)
        if text:
            print(f"- {variant}: {text}")

    # Layout figures
    print("\n| figure | " + " | ".join(variants) + " |")
    print("|---|" + "---|" * len(variants))
    for key, label in FIGURES:
        print(f"| {label} | " + " | ".join(figure(reports[v], key, group="routing") for v in variants) + " |")

    # Judge and hold cells
    judged = [v for v in variants if (root / block / "judge" / v).is_dir()]
    if judged:
        print("\n| judge check | " + " | ".join(judged) + " |")
        print("|---|" + "---|" * len(judged))
        for name in JUDGE_CHECKS:
            print(f"| {name} | " + " | ".join(judge_line(block, v, name) for v in judged) + " |")
    for variant in judged:
        log = root / block / "full" / f"hold_cells_{variant}.log"
        if log.is_file():
            print(f"\n{variant} hold cells:\n")
            for line in log.read_text().splitlines():
                if line.startswith("link_hold_cells"):
                    print(f"    {line}")
        else:
            missing.append(str(log))

    if missing:
        print("\nmissing: " + ", ".join(dict.fromkeys(missing)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
