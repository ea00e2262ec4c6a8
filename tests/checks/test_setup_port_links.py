#!/usr/bin/env python3
# Setup reader on port_links records

import os
import shutil
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "scripts", "lib"))

from scancheck import setup as setup_file  # noqa: E402
from scancheck.errors import CheckError  # noqa: E402

BASE = os.path.join(REPO, "tests", "cases", "checks", "tiny.setup")

# Records appended to the tiny block's setup, and the line that a refusal must name (None where it must be
# accepted). An absent record may be kept as None or as plan, since both mean plan.
KEPT = {"absent": (None, "plan"), "plan": ("plan",), "after_route": ("after_route",)}
CASES = [
    ("absent", "", None),
    ("plan", "port_links plan\n", None),
    ("after_route", "port_links after_route\n", None),
    ("bad_value", "port_links later\n", 1),
    ("hyphen", "port_links after-route\n", 1),
    ("no_value", "port_links\n", 1),
    ("two_values", "port_links plan after_route\n", 1),
    ("repeated", "port_links plan\nport_links plan\n", 2),
    ("repeated_other", "port_links after_route\nport_links plan\n", 2),
]


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else tempfile.mkdtemp(prefix="setup_port_links_")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        with open(BASE, encoding="utf-8") as handle:
            base = handle.read()
    except OSError as error:
        print(f"SETUP PORT LINKS FAIL: cannot read {BASE}: {error.strerror}")
        return 1
    if "port_links" in base:
        print(f"SETUP PORT LINKS FAIL: {BASE} already has a port_links record")
        return 1
    if not base.endswith("\n"):
        base += "\n"
    base_lines = len(base.splitlines())
    print(f"setup reader tests in {work}, on {BASE} ({base_lines} lines)")

    failed = []
    for name, records, offset in CASES:
        path = os.path.join(work, f"{name}.setup")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(base + records)
        shown = records.strip().replace("\n", " | ") or "no record"
        problem = None
        try:
            setup = setup_file.read(path)
            kept = getattr(setup, "port_links", "not kept")
            print(f"  {name} ({shown}): accepted, port_links {kept}")
            if offset is not None:
                problem = "accepted"
            elif kept not in KEPT[name]:
                problem = f"port_links kept as {kept}, expected {' or '.join(str(v) for v in KEPT[name])}"
        except CheckError as error:
            message = str(error)
            print(f"  {name} ({shown}): {message}")
            if offset is None:
                problem = f"refused: {message}"
            elif f"{path}:{base_lines + offset}:" not in message:
                problem = f"message does not name {os.path.basename(path)}:{base_lines + offset}"
        except Exception as error:  # a crash is a failure, not a refusal
            problem = f"crashed with {type(error).__name__}: {error}"
        if problem:
            failed.append(name)
            print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}")

    if failed:
        print("failed: " + " ".join(failed))
        print(f"SETUP PORT LINKS FAIL ({len(failed)} of {len(CASES)} cases failed)")
        return 1
    print(f"SETUP PORT LINKS PASS ({len(CASES)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
