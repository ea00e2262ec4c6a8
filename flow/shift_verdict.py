#!/usr/bin/env python3
"""Shift-mode verdict from a sign-off timing report"""

import argparse
import hashlib
import json
import os
import re
import sys

SHIFT = "shift"
SLACK = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns \(at least (-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\)(?:, (.*))?$")


class CannotJudge(Exception):
    pass


def say(text):
    print(f"shift_timing: {text}", flush=True)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise CannotJudge(f"sign-off wrote no report at {path}")
    except (OSError, ValueError) as error:
        raise CannotJudge(f"cannot read {path}: {error}")


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise CannotJudge(f"cannot read the database {path}: {error}")


def items_of(report, check):
    checks = report.get("checks")
    if not isinstance(checks, dict) or check not in checks:
        raise CannotJudge(f"the report has no {check} check")
    items = checks[check].get("items")
    if not isinstance(items, list) or not items:
        raise CannotJudge(f"the {check} check judged nothing")
    for item in items:
        if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
            raise CannotJudge(f"the {check} check holds an item that cannot be read: {item!r}")
        if item["status"] not in ("pass", "fail", "error"):
            raise CannotJudge(f"{check} item {item['name']} has the unknown status {item['status']}")
    return items


def parse_slack(item):
    """Slack and bound of one slack item; a line that does not parse cannot be judged."""
    match = SLACK.match(item["text"].split(";")[0])
    if not match:
        raise CannotJudge(f"cannot parse slack item {item['name']}: {item['text']}")
    slack, bound = float(match.group(1)), float(match.group(2))
    if (slack >= bound) != (item["status"] == "pass"):
        raise CannotJudge(f"slack item {item['name']} says {item['status']} for {slack} ns against {bound} ns")
    return slack, match.group(3) or ""


def setup_beyond_latches(folder, corner):
    """Worst shift setup slack at endpoints other than latch D pins, from sign-off's path facts."""
    path = f"{folder}/timing/{SHIFT}/{corner}/sta.tsv"
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.startswith("slack\tmax\t")]
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    worst = None
    borrowed = 0
    for row in rows:
        try:
            slack = float(row[4])
            endpoint, startpoint = row[5], row[6]
        except (IndexError, ValueError):
            raise CannotJudge(f"cannot parse a slack line of {path}: {row}")
        if row[2] == "latch setup":
            borrowed += slack <= 0.0
        elif worst is None or slack < worst[0]:
            worst = (slack, f"{startpoint} to {endpoint}")
    if worst is None:
        raise CannotJudge(f"{path} holds no setup slack")
    return worst, borrowed


def mode_of(name, modes):
    return next((part for part in name.split("/") if part in modes), None)


def judge(report, folder, odb, odb_name, signoff_status):
    """Return the judged items that miss, after printing every figure."""
    if report.get("verdict") not in ("PARTIAL", "FAIL"):
        raise CannotJudge(f"sign-off's verdict is {report.get('verdict')!r}, expected PARTIAL or FAIL for a timing-only run")
    if signoff_status != int(report["verdict"] == "FAIL"):
        raise CannotJudge(f"sign-off exited {signoff_status} with the verdict {report['verdict']}")

    # Check that sign-off timed this database
    inputs = report.get("inputs", {})
    if inputs.get(odb_name) != digest(odb):
        raise CannotJudge(f"the report was not made from {odb_name} as it stands")

    # Collect the modes and corners that sign-off timed
    slack_items = items_of(report, "slack")
    modes, corners = set(), set()
    for item in slack_items:
        parts = item["name"].split("/")
        if len(parts) == 3:
            modes.add(parts[1])
            corners.add(parts[2])
    if SHIFT not in modes:
        raise CannotJudge(f"sign-off timed no {SHIFT} mode (modes: {', '.join(sorted(modes)) or 'none'})")
    slow = sorted(corner for corner in corners if corner.startswith("slow"))
    fast = sorted(corner for corner in corners if corner.startswith("fast"))
    if not slow or not fast:
        raise CannotJudge(f"sign-off timed no slow or no fast corner (corners: {', '.join(sorted(corners))})")

    # Require setup and hold at every corner
    names = {item["name"] for item in slack_items}
    for kind in ("setup", "hold"):
        for corner in sorted(corners):
            if f"{kind}/{SHIFT}/{corner}" not in names:
                raise CannotJudge(f"the slack check has no {kind}/{SHIFT}/{corner} item")

    # Print the shift slacks, every one judged
    missed = []
    say(f"{SHIFT}-mode slack, judged (ns)")
    print(f"  {'check':<14} {'corner':<18} {'slack':>9}  worst path")
    for item in slack_items:
        kind, mode, corner = (item["name"].split("/") + ["", "", ""])[:3]
        if mode != SHIFT:
            continue
        slack, where = parse_slack(item)
        print(f"  {kind:<14} {corner:<18} {slack:9.3f}  {where}")
        if item["status"] != "pass":
            missed.append(("slack", item))

    # Show the setup margin past the lockup latches, which borrow time and so read 0 at their D pins
    say(f"{SHIFT}-mode setup with latch D pins set aside, reported (ns)")
    for corner in sorted(corners):
        (slack, where), borrowed = setup_beyond_latches(folder, corner)
        print(f"  {'setup':<14} {corner:<18} {slack:9.3f}  {where}; {borrowed} latch D pins at 0 or below")

    # Judge the checks that the shift slack rests on
    bases = {
        "parasitics": lambda name: True,
        "corners": lambda name: mode_of(name, modes) in (None, SHIFT),
        "sdc": lambda name: mode_of(name, modes) == SHIFT,
        "constrained": lambda name: mode_of(name, modes) == SHIFT,
        "clocks": lambda name: name == f"tree/{SHIFT}",
    }
    for check, wanted in bases.items():
        chosen = [item for item in items_of(report, check) if wanted(item["name"])]
        if not chosen:
            raise CannotJudge(f"the {check} check has no item for {SHIFT} mode")
        bad = [item for item in chosen if item["status"] != "pass"]
        missed += [(check, item) for item in bad]
        say(f"{check}: {len(chosen) - len(bad)} of {len(chosen)} judged items pass ({', '.join(item['name'] for item in chosen)})")
    for corner in slow + fast:
        if corner not in {item["name"] for item in items_of(report, "parasitics")}:
            raise CannotJudge(f"the parasitics check has no item for {corner}")
    if not any(item["name"] == f"derate/{SHIFT}" for item in items_of(report, "sdc")):
        raise CannotJudge(f"the sdc check has no derate/{SHIFT} item")

    # Report the other modes' slack without judging it
    others = sorted(modes - {SHIFT})
    if others:
        say(f"{', '.join(others)} slack, reported and not judged (ns)")
        for item in slack_items:
            kind, mode, corner = (item["name"].split("/") + ["", "", ""])[:3]
            if mode in others and kind in ("setup", "hold", "output_setup", "output_hold"):
                slack, where = parse_slack(item)
                print(f"  {mode:<6} {kind:<14} {corner:<18} {slack:9.3f}  {where}")

    # Report every other item that missed, without judging it
    judged = {id(item) for _, item in missed}
    for check, result in report["checks"].items():
        for item in result.get("items", []):
            if item["status"] != "pass" and id(item) not in judged:
                say(f"not judged here: {check} {item['status']} {item['name']}: {item['text']}")
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off timing run")
    parser.add_argument("--odb", required=True, help="the database that sign-off was to time")
    parser.add_argument("--odb-name", required=True, help="the database's path as sign-off lists it among its inputs")
    parser.add_argument("--signoff-status", type=int, required=True, help="sign-off's exit status")
    args = parser.parse_args()
    try:
        if args.signoff_status not in (0, 1):
            raise CannotJudge(f"sign-off exited {args.signoff_status}")
        missed = judge(load(args.report), os.path.dirname(args.report) or ".", args.odb, args.odb_name, args.signoff_status)
    except CannotJudge as error:
        say(f"cannot judge: {error}")
        print("SHIFT TIMING ERROR")
        return 2
    except (AttributeError, IndexError, KeyError, TypeError) as error:
        say(f"cannot judge: the report is not laid out as expected ({error!r})")
        print("SHIFT TIMING ERROR")
        return 2
    for check, item in missed:
        say(f"miss: {check} {item['name']}: {item['text']}")
    if missed:
        print(f"SHIFT TIMING FAIL: {len(missed)} judged items miss")
        return 1
    print("SHIFT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
