#!/usr/bin/env python3
# Full-run summary
#
# Usage: flow/summarize_block.py BLOCK VARIANT...
#
# Reads each variant's sign-off report (build/signoff/BLOCK-VARIANT/report.json),
# judge logs (build/BLOCK/judge/VARIANT) and hold-cell count
# (build/BLOCK/full/hold_cells_VARIANT.log) and prints Markdown tables. A missing
# report or figure is printed as missing and makes the exit status 1.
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
JUDGE_CHECKS = ["trace", "judge", "flush", "equiv", "undriven", "scan_wirelength"]

missing = []


def load_report(block, variant):
    path = Path("build/signoff") / f"{block}-{variant}" / "report.json"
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
    log = Path("build") / block / "judge" / variant / f"{name}.log"
    if not log.is_file():
        return "not run"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.search(r"\b(PASS|FAIL)\b", line) or "every chain" in line]
    return verdicts[-1].strip() if verdicts else "no verdict"


def main():
    if len(sys.argv) < 3:
        print("usage: summarize_block.py BLOCK VARIANT...", file=sys.stderr)
        return 2
    block, variants = sys.argv[1], sys.argv[2:]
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
    judged = [v for v in variants if (Path("build") / block / "judge" / v).is_dir()]
    if judged:
        print("\n| judge check | " + " | ".join(judged) + " |")
        print("|---|" + "---|" * len(judged))
        for name in JUDGE_CHECKS:
            print(f"| {name} | " + " | ".join(judge_line(block, v, name) for v in judged) + " |")
    for variant in judged:
        log = Path("build") / block / "full" / f"hold_cells_{variant}.log"
        if log.is_file():
            print(f"\n{variant} hold cells:\n")
            for line in log.read_text().splitlines():
                if line.startswith("link_hold_cells"):
                    print(f"    {line}")
        else:
            missing.append(str(log))

    if missing:
        print("\nmissing: " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
