#!/usr/bin/env python3
"""Nets whose routed wires differ between two DEF files"""

import re
import sys


def routes(path):
    """Each signal net's routing statements, keyed by net name."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"changed_wires: {path} has no NETS section")
    found = {}
    for statement in match.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        at = statement.find("+ ROUTED")
        found[name] = " ".join(statement[at:].split()) if at >= 0 else ""
    if not found:
        sys.exit(f"changed_wires: {path} has no net")
    return found


def main():
    before, after = routes(sys.argv[1]), routes(sys.argv[2])
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            print(name)


if __name__ == "__main__":
    main()
