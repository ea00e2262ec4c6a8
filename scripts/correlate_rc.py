#!/usr/bin/env python3
"""Fit the flow's per-unit wire resistance and capacitance to sign-off's extraction.

Reads the table that flow/correlate_rc.tcl writes from one routed, extracted block and writes a wire RC script for the
flow (LAYER_PARASITICS_FILE) and the Tcl layer. The script first sources the kit's own wire RC script and then sets
what the table fits:

- per routing layer, the capacitance per micron by least squares over the signal nets' extracted wire capacitance
  against their detailed route's length on each layer;
- per routing layer and per cut layer, the resistance per micron and per via, over the two-pin signal nets'
  extracted wire resistance, where the sum of the segments is the path resistance;
- for the placement estimate, which knows only each net's Steiner length, the signal and the clock wire's values as the
  extracted totals over the Steiner lengths.

Usage: correlate_rc.py TABLE KIT_RC_SCRIPT OUT_SCRIPT [--source-note TEXT]
Prints the fit and its residuals by net size. Standard library only.
"""

import argparse
import csv
import math
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; fails on a singular system."""
    n = len(vector)
    a = [row[:] + [vector[i]] for i, row in enumerate(matrix)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        if abs(a[pivot][col]) < 1e-30:
            raise ValueError(f"singular system at column {col}")
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(n):
            if r != col:
                factor = a[r][col] / a[col][col]
                for c in range(col, n + 1):
                    a[r][c] -= factor * a[col][c]
    return [a[i][n] / a[i][i] for i in range(n)]


def least_squares(rows, targets):
    """Least squares without intercept, through the normal equations."""
    n = len(rows[0])
    ata = [[sum(r[i] * r[j] for r in rows) for j in range(n)] for i in range(n)]
    atb = [sum(r[i] * t for r, t in zip(rows, targets)) for i in range(n)]
    return solve(ata, atb)


def kit_wire_cap(script, kind):
    text = open(script).read()
    match = re.search(r"set_wire_rc\s+-%s\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)" % kind, text)
    if not match:
        raise ValueError(f"{script} has no set_wire_rc -{kind} line")
    return float(match.group(2))  # pF/um


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("kit_script")
    parser.add_argument("out_script")
    parser.add_argument("--source-note", default="", help="the run that the table came from, for the header")
    args = parser.parse_args()

    with open(args.table) as handle:
        table = list(csv.DictReader(handle))
    needed = ["type", "pins", "placement_cap", "grt_cap", "rcx_res", "rcx_cap"] + [f"len_{l}" for l in LAYERS] + [
        f"vias_{v}" for v in VIAS]
    if not table or any(k not in table[0] for k in needed):
        sys.exit(f"correlate_rc: {args.table} lacks some of the columns {needed}")

    def num(row, key):
        return float(row[key])

    signal = [r for r in table if r["type"] == "signal" and sum(num(r, f"len_{l}") for l in LAYERS) > 0]
    clock = [r for r in table if r["type"] == "clock" and sum(num(r, f"len_{l}") for l in LAYERS) > 0]
    if len(signal) < 1000 or len(clock) < 10:
        sys.exit(f"correlate_rc: too few routed nets to fit ({len(signal)} signal, {len(clock)} clock)")

    # Capacitance per layer (F/um) from the signal nets
    cap = least_squares([[num(r, f"len_{l}") for l in LAYERS] for r in signal], [num(r, "rcx_cap") for r in signal])
    # Resistance per layer (ohm/um) and per via (ohm) from the two-pin signal nets
    two_pin = [r for r in signal if r["pins"] == "2" and num(r, "rcx_res") > 0]
    if len(two_pin) < 1000:
        sys.exit(f"correlate_rc: too few two-pin nets to fit resistance ({len(two_pin)})")
    res = least_squares([[num(r, f"len_{l}") for l in LAYERS] + [num(r, f"vias_{v}") for v in VIAS] for r in two_pin],
                        [num(r, "rcx_res") for r in two_pin])
    if any(v <= 0 for v in cap + res):
        sys.exit(f"correlate_rc: a fitted value is not positive: cap {cap}, res {res}")

    # Placement estimate: per Steiner micron, from the kit's per-unit value that made placement_cap
    wire = {}
    for kind, nets in (("signal", signal), ("clock", clock)):
        unit = kit_wire_cap(args.kit_script, kind) * 1e-12  # F/um
        steiner = [num(r, "placement_cap") / unit for r in nets]
        wire_cap = sum(num(r, "rcx_cap") for r in nets) / sum(steiner)
        # Take resistance from the two-pin nets, whose network resistance is a path resistance, unless there are
        # too few of them; a net's whole network resistance over its Steiner length serves then
        pairs = [(num(r, "rcx_res"), s) for r, s in zip(nets, steiner) if r["pins"] == "2" and s > 0]
        if len(pairs) < 10:
            pairs = [(num(r, "rcx_res"), s) for r, s in zip(nets, steiner) if s > 0]
        wire_res = sum(p[0] for p in pairs) / sum(p[1] for p in pairs)
        if wire_res <= 0 or wire_cap <= 0:
            sys.exit(f"correlate_rc: the placement estimate's {kind} wire value is not positive: "
                     f"{wire_res} ohm/um, {wire_cap} F/um")
        wire[kind] = (wire_res, wire_cap)

    # Residuals by extracted capacitance
    print(f"correlate_rc: {len(signal)} signal nets, {len(clock)} clock nets, {len(two_pin)} two-pin nets")
    for layer, c, r in zip(LAYERS, cap, res):
        print(f"  {layer}: {c * 1e15:.4f} fF/um, {r:.4f} ohm/um")
    for via, r in zip(VIAS, res[len(LAYERS):]):
        print(f"  {via}: {r:.2f} ohm")
    for kind, (r, c) in wire.items():
        print(f"  {kind} wire (placement estimate): {c * 1e15:.4f} fF/um, {r:.4f} ohm/um")
    buckets = {}
    for row in signal:
        fitted = sum(num(row, f"len_{l}") * c for l, c in zip(LAYERS, cap))
        extracted = num(row, "rcx_cap")
        key = min(int(math.log2(max(extracted * 1e15, 1.0))), 8)
        b = buckets.setdefault(key, [0, 0.0, 0.0, 0.0])
        b[0] += 1
        b[1] += extracted
        b[2] += fitted
        b[3] += num(row, "grt_cap")
    print("  extracted cap bucket: nets, fitted/extracted, kit global-route estimate/extracted")
    for key in sorted(buckets):
        n, extracted, fitted, grt = buckets[key]
        print(f"  {2 ** key:>4} fF and over: {n:6d}  {fitted / extracted:.3f}  {grt / extracted:.3f}")

    lines = [
        "# Wire RC for the flow's estimates, correlated with sign-off's extraction",
        "#",
        "# Generated by scripts/correlate_rc.py from the table of flow/correlate_rc.tcl; do not edit.",
    ]
    if args.source_note:
        lines.append(f"# Table: {args.source_note}")
    lines += [
        "# The kit's own values stand for every layer that is not set below. Units: kilohm and picofarad per micron,",
        "# kilohm per via.",
        "if {[info exists ::env(PLATFORM_DIR)] && [file readable $::env(PLATFORM_DIR)/setRC.tcl]} {",
        "  source $::env(PLATFORM_DIR)/setRC.tcl",
        "} else {",
        "  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl",
        "}",
    ]
    for layer, c, r in zip(LAYERS, cap, res):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r * 1e-3:.5E} -capacitance {c * 1e12:.5E}")
    for via, r in zip(VIAS, res[len(LAYERS):]):
        lines.append(f"set_layer_rc -via {via} -resistance {r * 1e-3:.5E}")
    for kind, (r, c) in wire.items():
        lines.append(f"set_wire_rc -{kind} -resistance {r * 1e-3:.5E} -capacitance {c * 1e12:.5E}")
    with open(args.out_script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"correlate_rc: wrote {args.out_script}")


if __name__ == "__main__":
    main()
