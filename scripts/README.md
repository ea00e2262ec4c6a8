# Sign-off checks for stitched blocks

These scripts judge a stitched and routed block on their own. They read the
netlist, the SCANDEF, the setup file and the Liberty views themselves and share
no code with the engine, so a fault in the engine cannot hide itself here. The
Python parts use the standard library only, and the shared readers live in
`lib/scancheck`. Every check prints its progress and ends with one verdict line.

| check | command | verdict line |
|---|---|---|
| chain judge | `python3 judge/judge.py` | `JUDGE PASS` |
| flush | `bash flush/run_flush.sh` | `FLUSH PASS` |
| scan wirelength | `bash scan_wirelength.sh` | `SCAN WIRELENGTH PASS` |
| equivalence | `python3 equiv/equiv.py` | `EQUIV PASS` |
| undriven inputs | `bash undriven.sh` | `UNDRIVEN PASS` |
| kept flops | `python3 kept/kept.py` | `KEPT PASS` |
| shift-mode exceptions | `python3 exempt/exempt.py` | `EXEMPT PASS` |
| reset domains | `python3 reset_domain/reset_domain.py` | `RESET DOMAIN PASS` |

| exit status | meaning |
|---|---|
| 0 | the check passed |
| 1 | the check found a fault, which it names |
| 2 | the check could not run (missing file or tool, unreadable input); never a pass |

`tests/checks/run_all.sh` shows each check passing on the tiny block in
`tests/cases/checks` and failing on a faulty copy of it.

## Netlists

The judge, the flush and the equivalence check read the Verilog that OpenROAD
writes from the final database, and they fail on a net with several drivers.
Note that when a scan-out port is moved onto a chain net, its old net keeps the
port's name, so `write_verilog` shows the old tie cell driving the port as well.
Remove the tie cell and its net when the port moves.

## Chain judge

The judge counts the eligible flops in the final netlist and follows every
chain from its scan-in port to its scan-out port.

    python3 scripts/judge/judge.py --netlist final.v --liberty STDCELL.lib [--liberty SRAM.lib] \
        --setup clutha.setup --dont-touch-list final.dont_touch [--scandef scan.def] [--approved omissions.txt]

A scan cell is any cell whose Liberty `next_state` is a two-way mux between its
data pin and its scan pin. The eligible flops are the scan cells less those that
carry the dont-touch flag and those that the setup's `register` patterns name.
The flags come from the judged database: `--dont-touch-list` names one instance
a line, as the database names it, and `flow/judge_block.sh` writes it in the
process that writes the netlist. A listed instance that is not in the netlist,
or a `register` pattern that matches nothing, is an input error. The judge
fails on:

- a chain that breaks, forks or loops, or a flop whose output feeds two chain
  inputs;
- a chained flop whose scan enable is not driven, through buffers, from the
  setup's `scan_enable` pin at its shift-mode value;
- an eligible flop in no chain, unless the approved list names it with a reason
  (one `instance reason` line each);
- a dont-touch or register flop on a chain;
- a longest chain above ceil(F/N) + 1, where F counts the eligible flops that are
  not approved omissions and N is the setup's chain count;
- any difference from the SCANDEF: elements, order, scan pins, lockup latches and
  port pairs.

Chains are followed through buffers, inverters, delay cells and latches, and
inversions are counted. Without `--scandef` the judge checks counts and balance
only, which suits the stock stitcher's chains.

## Flush

The runner writes Verilog models of the kit's cells from Liberty with Yosys,
generates a self-checking bench and runs it in Verilator from a random start
state.

    bash scripts/flush/run_flush.sh --out DIR --netlist final.v --setup clutha.setup \
        --liberty STDCELL.lib [--macro-liberty SRAM.lib] (--scandef scan.def | --trace) [--judge] \
        [--hold PORT=VALUE]

The bench resets the test-control register and loads it over its serial port
(`tcr_clk`, `tcr_di`, `tcr_update`, `tcr_rst_n`; `--tcr-*` options rename them).
It finds the bit order itself by loading a single one at each position, so it
does not depend on how the register is written, and it then checks that every
`shift_value` flop holds its shift-mode value. It shifts all chains at once in
20 ns cycles: `scan_in` changes at 0 ns, `scan_out` is strobed at 5 ns and the
test clock is high from 10 to 15 ns. Each chain gets 32 bits of 0011 and then a
pseudo-random sequence seeded by its index. A chain passes when every bit comes
back after exactly its length in flops, with the inversion that its links give.
Every link of the SCANDEF must also be connected in the netlist, through
buffers and inverters only, or the flush fails.
A failing chain is reported with its mismatch count, its first failing cycle and
the latency and polarity that fit the data best, so that a lost or added bit
shows as a latency one below or above the length.

With `--judge`, the bench first makes ID_BITS + 2 scan loads in which each flop's
position is written in binary, then all zeros and all ones, and reads each flop's
state through a hierarchical reference. A flop that holds another position's bits
is named with the position where it really sits. This catches a SCANDEF whose
order differs from the netlist, which a plain flush cannot see when the chain
length is right.

`--trace` takes the chains from the netlist instead of a SCANDEF, for the stock
stitcher. Other inputs are held at 0 unless `--hold` sets them. Macros are stubs
whose outputs are never used in shift mode.

Lockup latches get 1 ps of output delay in their models. Without it, Verilator
lets a flip-flop capture the new value of a latch that opens on the same clock
edge, so a latch of the wrong phase would pass the flush.

## Scan wirelength

The script runs in `openroad` on a routed database.

    bash scripts/scan_wirelength.sh --odb 6_final.odb --setup clutha.setup [--scandef scan.def] [--report FILE]

Each chain link is measured on the routed wire of its net, decoded from the
database and walked as a graph from the driver. A net whose only sink is the
scan data pin counts whole. On a net with functional sinks, only the wire beyond
the point where the path to the scan pin leaves the rest of the tree counts.
Where a link passes a buffer or delay cell that feeds nothing else, the wire on
both sides counts. The scan-enable tree, the lockup latches' clock branches and
their tie nets are reported apart and are not in the total.

Without `--scandef`, the receivers are every `SCD` pin not driven by a tie cell,
every scan-out port and the data pin of every latch met on the way, which gives
the same figure for the stock stitcher's chains. The script fails when a link
net or a scan-enable net has no routed wire, when the wire does not reach a pin,
or when a link's driver differs from the SCANDEF. The last line before the
verdict is `scan_wirelength_um` with the total.

## Equivalence

    python3 scripts/equiv/equiv.py --gold prestitch.v --gate final.v --liberty STDCELL.lib \
        [--liberty SRAM.lib] --setup clutha.setup --out DIR

The pre-stitch netlist is the placed database before the stitch, written as
Verilog. In both netlists the register output that drives scan enable is held at
its functional value and the scan-out ports are left out of the comparison.
Cells without outputs (fill, decap, antenna) are dropped. Latches and macros are
cut: their outputs become free inputs, shared by name, and the inputs of macros
present in both netlists are compared. The miter is built with Yosys, with every
flip-flop on one implicit clock and a zero start state, and `yosys-abc dprove`
proves it. A proof that is not reached within `--timeout` seconds is a failure.

Because the proof ignores clocks, the script also traces the clock pin of every
register in both netlists back through buffers and inverters and requires the
same source and polarity.

## Hold comparison

The comparison measures how well the hold-cell step's slacks foresee sign-off,
so that the setup's `hold_margin` can be set from a finished full-size run. It
is a measurement with no verdict. It runs on the clutha variant's results and
the sign-off of the same `6_final.odb`:

    bash scripts/hold_compare/hold_compare.sh --block packet_buffer [--build build]
    bash scripts/hold_compare/hold_compare.sh --results DIR --signoff DIR --out DIR

For every chain link of `clutha_reorder/scan.def`, the predicted hold slack is
the fast-corner slack of the links view (`clutha_holdfix.views/links.txt`) plus
the fast delays of the cells that `clutha_holdfix/holdfix.rpt` planned on that
link. The signed-off slack is the worst hold slack at the link's receiving pin
in sign-off's facts file (`timing/shift/fast_*/sta.tsv`), which must start at
the link's launcher. Both slacks come from OpenSTA and include the clock
uncertainty. The error is the predicted less the signed-off slack, so a
positive error is an optimistic prediction. A link whose cells in the final
netlist differ from those at the hold-cell step plus the planned ones (a cell
of the flow's repair, say) is marked and left out of the second set of figures.

The script writes `hold_compare.csv` and `summary.json` and prints the mean,
standard deviation and worst optimism of the error for all links, for the
unchanged links and for each kind of link. It exits with status 2 when a file
is missing, a line does not parse, the facts file has no end record, the links
view is short of a link at either corner, a link has no endpoint in the facts
file or its worst path starts elsewhere, or sign-off timed another database.
## Kept flops

The check compares the placed database before the stitch with the final one,
each dumped by `kept/dump.tcl` in a fresh `openroad` process.

    python3 scripts/kept/kept.py --placed 3_7_branch.odb --final 6_final.odb --setup clutha.setup \
        --liberty STDCELL.lib [--liberty SRAM.lib] --out DIR

It follows every instance that carries the dont-touch flag in the placed
database and every flop that the setup's `register` patterns name. Each input
pin is traced back through buffers and inverters to the pin or port that drives
it, and each output pin forward to every pin or port that it reaches, with the
parity of the inverters passed. A tie cell counts by its cell, not its name,
and cells without outputs (antenna diodes, fill) are no loads. The check fails
when such an instance is missing from the final database, has another cell or
has lost its flag, when an input is driven from elsewhere, or when an output
loses a load or gains one. Only the output that the setup's `scan_enable`
record names may gain loads, because the stitch joins the scan-enable pins to
it. An output that moved from one input of a gate to another passes when the
gate's sources, traced the same way, differ only by a permutation of its input
pins under which the Liberty functions of all its outputs stay the same (the
timing repair swaps the inputs of a `nor2`, say); the check then names the gate
and the pins. A swap on a gate without a combinational function, or one that
changes the function (`A0` and `A1` of a mux), fails as before. A placed
database with no dont-touch instance fails too, since the flow always marks the
synchronisers.

## Shift-mode exceptions

The check proves, on a routed database, every path exception that the
shift-mode SDC holds. `exempt/dump.tcl` reads the database and the SDC in a
fresh `openroad` process as sign-off does, writes the constraints back with
`write_sdc` and reads that file in an interpreter that knows only the commands
`write_sdc` writes, so the exempted pins are the ones that OpenSTA holds. It
then dumps the netlist, and `exempt.py` does the proof with the Liberty
functions.

    python3 scripts/exempt/exempt.py --odb 6_final.odb --setup clutha.setup --liberty STDCELL.lib \
        [--liberty SRAM.lib] (--config signoff/BLOCK.toml [--mode shift] | --sdc FILE [--var NAME=VALUE]...) --out DIR

The user guide (section "Shift-mode exceptions") gives the argument for each
kind of exception. The check prints one `FAIL` line for each input or port that
it cannot prove, writes the verdict of every exempted input to
`DIR/exempt.rpt`, and ends with a summary. An unparsed line of the written SDC,
a missing file or a dump that fails gives status 2.

## Undriven inputs

    bash scripts/undriven.sh --odb 6_final.odb [--allow 'INST/PIN']...

Every signal input of every instance must be on a net that an output or an
input port drives. Each undriven or unconnected pin is named. An `--allow`
pattern must match a pin that would otherwise fail.

## Reset domains

The check finds every register and macro input that a reset can disturb in the
same cycle without also clearing the register that the input loads. It reads a
gate-level netlist of the kit's cells, before or after the flow, and a small
configuration file of the block.

    python3 scripts/reset_domain/reset_domain.py --netlist 1_2_yosys.v --liberty STDCELL.lib \
        --liberty SRAM.lib --config tests/cases/BLOCK/flow/reset_domain.cfg [--report FILE]

Flops, latches and clock gates, with their clock, clear and set pins, come
from the Liberty `ff`, `latch` and `clock_gating_integrated_cell` groups, and a
macro is a cell whose inputs carry setup and hold checks. The functional-mode
constants are applied first, so that a reset held released by `test_mode`
counts as the reset itself and scan enable at 0 hides the scan data pins. A
single pass in the order of the logic then gives every net the set of reset
ports that can change it asynchronously: through combinational cells, and
through the output of a register whose clear or set can be asserted. A data
pin is synchronous, so a reset port that reaches one only through logic (a
synchroniser sampling a reset) is noted and passes.

A sink is a pin that a register's next state reads under the constants, a
clock gate's enable, or a macro's input with a setup check. Its register's own
resets come from its clear and set pins. Where no reset port reaches those pins
asynchronously, the register is cleared at clock edges, and it takes as its own
every reset port that reaches the pins through logic and other registers' data
inputs. A capture torn by such a reset is cleared with the register a few edges
later. The clear arc itself is not a timed path, so while such a reset is held
the registers that it clears may settle at any time. For each register that
drives such a clear, the check holds its output at the asserting level,
propagates the constants again and fails on every input of a register on other
resets, and every SRAM input, that still follows one of the settling registers.
A timed qualifier, such as the reset itself ANDed into the load, passes. A clock gate takes the resets common
to every register behind it. The check fails on every sink whose set holds a
reset that does not also clear its register, and it names one source register
and the path for each such reset. A register whose outputs reach no sink,
clear, clock or output port (a lockup latch read only by a scan data pin) is
skipped.

| record | meaning |
|---|---|
| `reset-domain 1` | first line |
| `reset_port PORT` | a reset input port that the check follows |
| `constant PATTERN 0\|1` | flops held at that state in functional mode, as the functional SDC's case analysis holds the test-control register |
| `constant_port PATTERN 0\|1` | input ports held in functional mode |
| `macro PATTERN PORT...` | the resets of the logic that owns each matching macro; every macro needs exactly one record |
| `storage PATTERN PORT...` | registers without a reset whose contents are read only while registers on those resets allow it (FIFO entries, registers loaded again after a reset) |
| `synchroniser PATTERN` | first synchroniser stages, whose data inputs may take any reset; each exempted input is printed |
| `accept PATTERN PORT... because REASON` | sinks of the matching instances that the listed resets may reach, with the specification's reason; the count and reason are printed |

A macro has no reset pin, so its reset is the design's decision, not the
netlist's. The configuration states it as the specification's reset table
does, rather than taking it from the neighbouring flops, so that logic moved
to another reset shows up at the macro's pins. A pattern that matches nothing,
and an `accept` record that accepts no sink, is an input error. The check exits with status 2 on a cell without a Liberty
view or with a storage group it cannot classify, an unconnected register
pin, a clear or set pin on an undriven net, a net with several drivers, and a
macro without exactly one `macro` record.

Its tests in `tests/checks/run_all.sh` use the small netlists and configurations
in `tests/cases/checks/reset_domain`, with faulty copies made on the fly.
