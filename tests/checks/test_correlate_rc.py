#!/usr/bin/env python3
# Wire RC fit on synthetic tables

import csv
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPO, "scripts", "correlate_rc.py")

# Columns in the order of the correlation table's header line
BASE_COLUMNS = ["net", "type", "pins", "placement_res", "placement_cap", "grt_res", "grt_cap", "rcx_res", "rcx_cap"]
STACK = [("Cont", False), ("Metal1", True), ("Via1", False), ("Metal2", True), ("Via2", False), ("Metal3", True),
         ("Via3", False), ("Metal4", True), ("Via4", False), ("Metal5", True), ("TopVia1", False),
         ("TopMetal1", True), ("TopVia2", False), ("TopMetal2", True)]
LAYER_COLUMNS = [f"len_{name}" if routing else f"vias_{name}" for name, routing in STACK]
FITTED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FITTED_VIAS = ["Via1", "Via2", "Via3", "Via4"]

# Known per-unit values in fF/um, ohm/um and ohm a via, each layer different to catch a swap
CAPACITANCE = {"Metal2": 0.171, "Metal3": 0.214, "Metal4": 0.192, "Metal5": 0.236}
RESISTANCE = {"Metal2": 0.92, "Metal3": 0.61, "Metal4": 0.43, "Metal5": 0.27}
VIA_RESISTANCE = {"Via1": 8.0, "Via2": 12.5, "Via3": 17.0, "Via4": 23.5}

# Kit script's wire values in kilohm and picofarad per micron, signal and clock different
KIT_WIRE = {"signal": (2.5e-3, 1.6e-4), "clock": (3.0e-3, 1.4e-4)}
KIT_TEXT = """# Stand-in kit wire RC script written by tests/checks/test_correlate_rc.py
set_layer_rc -layer Metal1 -resistance 9.0E-03 -capacitance 1.0E-10
set_layer_rc -layer Metal2 -resistance 2.5E-03 -capacitance 1.6E-04
set_layer_rc -layer Metal3 -resistance 1.5E-03 -capacitance 1.8E-04
set_layer_rc -layer Metal4 -resistance 6.0E-04 -capacitance 1.6E-04
set_layer_rc -layer Metal5 -resistance 7.0E-04 -capacitance 9.0E-05
set_wire_rc -signal -resistance 2.5E-03 -capacitance 1.6E-04
set_wire_rc -clock -resistance 3.0E-03 -capacitance 1.4E-04
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
"""

# Extracted resistance per Steiner micron in ohm/um. Each net's Steiner length is its noise-free extracted
# resistance over this value, so that any subset of the nets gives the same placement-estimate resistance.
STEINER_RESISTANCE = {"signal": 2.4, "clock": 1.8}
NOISE = 0.01
TOLERANCE = 0.03


class Table:
    """Synthetic nets with their noise-free extracted totals kept for the expected values"""

    def __init__(self, seed, capacitance=None, resistance=None, via_resistance=None):
        self.random = random.Random(seed)
        self.capacitance = dict(CAPACITANCE, **(capacitance or {}))
        self.resistance = dict(RESISTANCE, **(resistance or {}))
        self.via_resistance = dict(VIA_RESISTANCE, **(via_resistance or {}))
        self.rows = []
        self.totals = {kind: [0.0, 0.0] for kind in KIT_WIRE}  # Steiner um, noise-free F

    def add(self, kind, count, pins=(2,), routed=True, zero_resistance=False):
        rng = self.random
        for _ in range(count):
            pin_count = rng.choice(pins)
            steiner = math.exp(rng.uniform(math.log(20.0), math.log(800.0)))
            lengths = dict.fromkeys(FITTED_LAYERS, 0.0)
            vias = dict.fromkeys(FITTED_VIAS, 0)
            true_res = true_cap = 0.0
            if routed:
                # Route from Metal2 up to a random top layer, each layer's length drawn on its own
                top = rng.choices(range(len(FITTED_LAYERS)), weights=[1, 2, 3, 4])[0]
                for layer in FITTED_LAYERS[:top + 1]:
                    lengths[layer] = math.exp(rng.uniform(math.log(5.0), math.log(400.0)))
                vias["Via1"] = rng.randint(1, 8)
                for index in range(1, top + 1):
                    vias[FITTED_VIAS[index]] = 2 * rng.randint(1, 3)
                true_cap = sum(lengths[l] * self.capacitance[l] for l in FITTED_LAYERS) * 1e-15
                true_res = sum(lengths[l] * self.resistance[l] for l in FITTED_LAYERS) + sum(
                    vias[v] * self.via_resistance[v] for v in FITTED_VIAS)
                steiner = true_res / STEINER_RESISTANCE[kind]
                totals = self.totals[kind]
                totals[0] += steiner
                totals[1] += true_cap
            kit_res, kit_cap = KIT_WIRE[kind]
            extracted_res = 0.0 if zero_resistance else true_res * (1 + rng.gauss(0, NOISE))
            row = {
                "net": f"n{len(self.rows)}",
                "type": kind,
                "pins": str(pin_count),
                "placement_res": f"{steiner * kit_res * 1e3:.6e}",
                "placement_cap": f"{steiner * kit_cap * 1e-12:.6e}",
                "grt_res": f"{steiner * 1.1 * kit_res * 1e3:.6e}",
                "grt_cap": f"{steiner * 1.1 * kit_cap * 1e-12:.6e}",
                "rcx_res": f"{extracted_res:.6e}",
                "rcx_cap": f"{true_cap * (1 + rng.gauss(0, NOISE)):.6e}",
            }
            for name, routing in STACK:
                if routing:
                    row[f"len_{name}"] = f"{lengths.get(name, 0.0):.4f}"
                else:
                    row[f"vias_{name}"] = str(vias.get(name, 0))
            self.rows.append(row)
        return self

    def write(self, path, drop=()):
        columns = [c for c in BASE_COLUMNS + LAYER_COLUMNS if c not in drop]
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(columns)
            for row in self.rows:
                writer.writerow([row[c] for c in columns])

    def expected(self):
        """Values that the written script must set, in kilohm and picofarad per micron and kilohm a via"""
        values = {}
        for layer in FITTED_LAYERS:
            values[("layer", layer, "resistance")] = self.resistance[layer] * 1e-3
            values[("layer", layer, "capacitance")] = self.capacitance[layer] * 1e-3
        for via in FITTED_VIAS:
            values[("via", via, "resistance")] = self.via_resistance[via] * 1e-3
        for kind, (steiner, cap) in self.totals.items():
            values[("wire", kind, "resistance")] = STEINER_RESISTANCE[kind] * 1e-3
            values[("wire", kind, "capacitance")] = cap / steiner * 1e12
        return values


# Stub commands that log every call, with the start and end of each sourced file
TCL_RECORDER = r"""
proc set_layer_rc {args} { puts [list call set_layer_rc {*}$args] }
proc set_wire_rc {args} { puts [list call set_wire_rc {*}$args] }
rename source original_source
proc source {file} {
  puts [list begin [file normalize $file]]
  uplevel 1 [list original_source $file]
  puts [list end [file normalize $file]]
}
original_source [lindex $argv 0]
"""


def interpret(script, folder, kit_folder):
    """Run the written script in tclsh with logging stubs and return its begin, call and end events in order"""
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise RuntimeError("tclsh is not on PATH")
    recorder = os.path.join(folder, "recorder.tcl")
    with open(recorder, "w") as handle:
        handle.write(TCL_RECORDER)
    environment = dict(os.environ, PLATFORM_DIR=kit_folder, FLOW_HOME=os.path.join(folder, "no_flow_home"))
    result = subprocess.run([tclsh, recorder, script], capture_output=True, text=True, env=environment, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh failed on {script}: {result.stderr.strip()}")
    events = []
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] not in ("call", "begin", "end"):
            raise RuntimeError(f"unexpected tclsh output line '{line}'")
        events.append(words)
    return events


def effective_values(events):
    """Last value of each setting at the top level and in sourced files, and each top-level setting's position"""
    depth = 0
    values = {}
    top_level = []
    for position, words in enumerate(events):
        if words[0] == "begin":
            depth += 1
            continue
        if words[0] == "end":
            depth -= 1
            continue
        command, options = words[1], words[2:]
        if command == "set_layer_rc":
            kind = "layer" if options[0] == "-layer" else "via"
            target = (kind, options[1])
            pairs = dict(zip(options[2::2], options[3::2]))
        else:
            target = ("wire", options[0].lstrip("-"))
            pairs = dict(zip(options[1::2], options[2::2]))
        for name, value in pairs.items():
            values[target + (name.lstrip("-"),)] = float(value)
        if depth == 0:
            top_level.append((position, target))
    return values, top_level


class Runner:
    def __init__(self, work):
        self.work = work
        self.kit_folder = os.path.join(work, "platform")
        os.makedirs(self.kit_folder, exist_ok=True)
        self.kit = os.path.join(self.kit_folder, "setRC.tcl")
        with open(self.kit, "w") as handle:
            handle.write(KIT_TEXT)
        self.results = []

    def run(self, name, table, drop=()):
        folder = os.path.join(self.work, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "table.csv")
        out = os.path.join(folder, "rc.tcl")
        if os.path.exists(out):
            os.remove(out)
        table.write(path, drop)
        result = subprocess.run([sys.executable, SCRIPT, path, self.kit, out], capture_output=True, text=True,
                                timeout=300)
        with open(os.path.join(folder, "correlate_rc.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        return result, out, folder

    def verdict(self, name, problems):
        self.results.append((name, problems))
        if problems:
            print(f"FAIL {name}: " + "; ".join(problems))
        else:
            print(f"PASS {name}")
        sys.stdout.flush()

    def expect_fit(self, name, table, tolerance=TOLERANCE):
        result, out, folder = self.run(name, table)
        problems = []
        if result.returncode != 0 or not os.path.exists(out):
            last = (result.stderr.strip() or result.stdout.strip()).splitlines()[-1:]
            self.verdict(name, [f"exit {result.returncode}, script written: {os.path.exists(out)}, {last}"])
            return
        try:
            events = interpret(out, folder, self.kit_folder)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            self.verdict(name, [f"cannot interpret the written script: {error}"])
            return
        values, top_level = effective_values(events)

        # Source the kit's script before any setting of its own
        if not events or events[0][0] != "begin" or os.path.realpath(events[0][1]) != os.path.realpath(self.kit):
            problems.append(f"first command is {events[0] if events else 'nothing'}, not a source of {self.kit}")
        ends = [i for i, words in enumerate(events) if words[0] == "end"]
        if not ends or any(position < ends[0] for position, _ in top_level):
            problems.append("a fitted value is set before the kit's script has been sourced")

        # Compare every fitted value with the known one
        worst = 0.0
        for key, want in table.expected().items():
            if key not in values:
                problems.append(f"{' '.join(key)} not set")
                continue
            got = values[key]
            error = abs(got - want) / abs(want)
            worst = max(worst, error)
            if error > tolerance:
                problems.append(f"{' '.join(key)} is {got:.5E}, expected {want:.5E} ({error:.1%} off)")
        set_by_fit = {target for _, target in top_level}
        for target in [("layer", l) for l in FITTED_LAYERS] + [("via", v) for v in FITTED_VIAS] + [
                ("wire", "signal"), ("wire", "clock")]:
            if target not in set_by_fit:
                problems.append(f"{' '.join(target)} is left at the kit's value")
        print(f"  {name}: worst error {worst:.2%} against a tolerance of {tolerance:.0%}")
        self.verdict(name, problems)

    def expect_failure(self, name, table, drop=(), mention=None):
        result, out, _ = self.run(name, table, drop)
        output = result.stdout + result.stderr
        problems = []
        if result.returncode == 0:
            problems.append("exit status 0")
        if "Traceback" in output:
            problems.append("crashed with a Python traceback instead of an error message")
        if os.path.exists(out):
            problems.append("a script was written")
        if mention and mention not in output:
            problems.append(f"the message does not name {mention}")
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()[-1:]
        print(f"  {name}: exit {result.returncode}, {message}")
        self.verdict(name, problems)


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else tempfile.mkdtemp(prefix="correlate_rc_")
    if not os.path.exists(SCRIPT):
        print(f"CORRELATE_RC FAIL: {SCRIPT} is missing")
        return 1
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    print(f"correlate_rc tests in {work}, tolerance {TOLERANCE:.0%}, noise {NOISE:.0%}")
    runner = Runner(work)
    pins = (2, 2, 2, 3, 4, 5, 8)

    print("=== fit on a full table")
    full = Table(1).add("signal", 4000, pins).add("clock", 300, (2, 3, 6, 9))
    full.add("signal", 200, pins, routed=False).add("clock", 20, (2, 5), routed=False)
    runner.expect_fit("full_table", full)

    print("=== net counts at their limits")
    runner.expect_fit("signal_1000", Table(2).add("signal", 1000).add("signal", 300, routed=False).add("clock", 50))
    runner.expect_failure("signal_999", Table(3).add("signal", 999).add("signal", 300, routed=False).add("clock", 50))
    runner.expect_fit("clock_10", Table(4).add("signal", 1500).add("clock", 10).add("clock", 5, routed=False))
    runner.expect_failure("clock_9", Table(5).add("signal", 1500).add("clock", 9).add("clock", 5, routed=False))
    runner.expect_fit("clock_10_fanout", Table(6).add("signal", 1500).add("clock", 10, (4, 6, 8)))
    runner.expect_fit("two_pin_1000", Table(7).add("signal", 1000).add("signal", 1000, (3, 4, 6)).add("clock", 50))
    runner.expect_failure("two_pin_999", Table(8).add("signal", 999).add("signal", 1000, (3, 4, 6)).add("clock", 50))

    print("=== missing columns, each from the full table")
    needed = ["type", "pins", "placement_cap", "rcx_res", "rcx_cap"] + [f"len_{l}" for l in FITTED_LAYERS] + [
        f"vias_{v}" for v in FITTED_VIAS]
    for column in needed:
        runner.expect_failure(f"missing_{column}", full, drop=(column,), mention=column)
    runner.expect_failure("header_only", Table(9))

    print("=== fitted values that are not positive")
    runner.expect_failure("negative_Metal5_capacitance",
                          Table(11, capacitance={"Metal5": -0.02}).add("signal", 3000, pins).add("clock", 50),
                          mention="positive")
    runner.expect_failure("negative_Via3_resistance",
                          Table(12, via_resistance={"Via3": -6.0}).add("signal", 3000, pins).add("clock", 50),
                          mention="positive")
    runner.expect_failure("zero_clock_resistance",
                          Table(13).add("signal", 3000, pins).add("clock", 50, (2, 4), zero_resistance=True),
                          mention="positive")

    failed = [name for name, problems in runner.results if problems]
    if failed:
        print("failed: " + " ".join(failed))
        print(f"CORRELATE_RC FAIL ({len(failed)} of {len(runner.results)} cases failed)")
        return 1
    print(f"CORRELATE_RC PASS ({len(runner.results)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
