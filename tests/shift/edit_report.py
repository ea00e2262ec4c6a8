#!/usr/bin/env python3
"""Faulty copies of a sign-off timing report"""

import argparse
import json
import re
import shutil
from pathlib import Path


def mend_shift(slack):
    """Give every failing shift slack item a small positive slack."""
    for item in slack:
        if item["name"].split("/")[1] == "shift" and item["status"] != "pass":
            item["status"] = "pass"
            item["text"] = re.sub(r"^-?[\d.eE+-]+ ns", "0.01 ns", item["text"]).split(";")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of a sign-off timing run")
    parser.add_argument("target", help="folder for the edited copy")
    parser.add_argument("action", choices=["drop_fast_hold", "garble", "shift_clean_func_fails", "open_parasitics"])
    args = parser.parse_args()
    source, target = Path(args.source), Path(args.target)

    # Copy the report and the shift-mode path facts
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for facts in source.glob("timing/shift/*/sta.tsv"):
        (target / facts.parent.relative_to(source)).mkdir(parents=True)
        shutil.copy(facts, target / facts.relative_to(source))
    report = json.loads((source / "report.json").read_text())
    slack = report["checks"]["slack"]["items"]
    fast_hold = next(item for item in slack if re.fullmatch(r"hold/shift/fast.*", item["name"]))

    if args.action == "drop_fast_hold":
        slack.remove(fast_hold)
    elif args.action == "garble":
        fast_hold["text"] = "no value was measured (got None)"
    elif args.action == "shift_clean_func_fails":
        mend_shift(slack)
        func_hold = next(item for item in slack if re.fullmatch(r"hold/func/fast.*", item["name"]))
        func_hold["status"] = "fail"
        func_hold["text"] = re.sub(r"^-?[\d.eE+-]+ ns", "-0.02 ns", func_hold["text"])
        report["checks"]["slack"]["status"] = "fail"
        report["verdict"] = "FAIL"
    elif args.action == "open_parasitics":
        mend_shift(slack)
        item = report["checks"]["parasitics"]["items"][0]
        item["status"] = "fail"
        item["text"] = "3 of 6939 loaded nets have no or partial parasitics (unrouted or open?)"
        report["checks"]["parasitics"]["status"] = "fail"
        report["verdict"] = "FAIL"
    (target / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"edit_report: {args.action}, wrote {target / 'report.json'}")


if __name__ == "__main__":
    main()
