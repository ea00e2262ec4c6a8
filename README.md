# clutha-scan

clutha-scan is a scan stitcher for placed IHP SG13G2 blocks. After placement it
stitches the number of chains that you ask for, all within one flop of the same
length, and mixes clock domains where balance needs it, with a lockup latch at
every crossing. It writes the netlist change and a SCANDEF. After clock-tree
synthesis it reorders the flops within their chains and SCANDEF partitions on
the real clock latencies, so that shift-mode hold closes with as few hold cells
as possible. Every chain is then traced from its scan-in port to its scan-out
port under the shift-mode setting of the block's test-control register.

The engine (`engine/`, C++17) makes every decision. A Tcl layer
(`tcl/clutha.tcl`), sourced in `openroad`, exports placement, clocks and timing
and applies the change list that the engine returns.

| document | content |
|---|---|
| [User guide](doc/clutha.rst) | scan model, commands, algorithms, setup, reports |
| [Exchange formats](doc/formats.rst) | views, setup, change list, SCANDEF, exit statuses |
| [Design review](doc/design_review.rst) | faults found in the plan, their fixes and tests |
| [Packet buffer](doc/packet_buffer.rst) | the first test block |

## Building and testing

You need OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts (`FLOW_HOME`) and
the ihp-sg13g2 kit (`PDK_ROOT`). `.ci/run` installs the Debian packages that
the project uses and runs the test command:

    make ci

It builds the engine and runs seven suites: the engine's unit and command tests,
the Tcl-layer tests, the tests of the independent checks, the packet buffer's
smoke test, the reduced packet buffer (two SRAMs, four chains) through stitch,
clock tree, reorder and hold cells, routing, the judge and shift-mode timing,
the tests of the shift-mode timing step, and the planted faults. The judge
traces every chain with the engine in a fresh process, and runs the independent
chain judge, the flush with its position check, equivalence with the pre-stitch
netlist, the undriven-input check and scan wirelength. Shift-mode timing
(`flow/shift_timing.sh`) runs sign-off's timing checks on the routed block and
fails on any shift-mode slack below zero at any corner. It prints the
functional slack without judging it, because the functional bar compares
full-size runs with the baseline. Its tests take a hold cell off a chain link
in a copy of the routed database, which must then fail shift-mode hold.
`make test` runs the first three suites alone.

Full-size runs are outside CI. `make full BLOCK=packet_buffer` builds the
shared placement, then the stock baseline, the clutha variant and the clutha
stitch without the reorder (`clutha_noreorder`, whose shift hold is left to the
flow's own repair) side by side from that one placed database. It judges all
three and counts their hold cells on chain links, signs off the baseline and
the clutha variant in full and `clutha_noreorder` for timing and cell area, and
writes a summary to `build/packet_buffer/full/summary.md`. `make full NOISE=1`
adds the two rerun-noise variants, signed off for timing. They are needed only
when a block is frozen, and otherwise the rerun noise comes from the run record
"Packet buffer rerun noise". The last full run, with the noise variants and
without `clutha_noreorder`, took about two and a quarter hours on 15 cores.
One variant is signed off by hand with
`signoff run signoff/packet_buffer.toml -D variant=clutha -D stitcher=clutha`.
Every stage's database stays under `build/`, and a stage is redone only when
the content of its inputs changes.

| layout | content |
|---|---|
| `engine/` | the engine and its tests |
| `tcl/` | the Tcl layer |
| `flow/` | the block flow driver, hooks and judge |
| `scripts/` | independent checks: flush, chain judge, equivalence, scan wirelength, undriven pins |
| `tests/cases/` | test blocks, unit-test views, small designs |
| `tests/faults/` | planted faults that CI must catch |
| `signoff/`, `designs/` | sign-off configurations |
| `runs/` | records of the runs that decided something |

## Status

The figures below come from the full-size packet buffer, built from a clean
checkout of commit 22f8daa with `make full BLOCK=packet_buffer`, every variant
branched from one placed database and judged in fresh processes (run records
"Packet buffer baseline", "Packet buffer rerun noise", "Packet buffer clutha
run" and "Packet buffer unfreeze"). F = 5,935 scan elements, N = 16 chains.
Later commits add the tracer's lockup-latch checks, change sign-off's
[[inserted]] entry and bound the lockup latches' D pins in the functional SDC,
and each was run on the same build (known issues 3, 4 and 14). Neither changes a stitch, reorder or hold-cell decision, so the layouts
stand, although `make full` would now rebuild the clutha variant from the
stitch on, because its stage keys hold the engine binary.

| bar | clutha | stock stitcher (baseline) | met |
|---|---|---|---|
| every chain traces and matches the SCANDEF | `clutha trace` passes; the independent judge follows all 16 chains | no SCANDEF of the engine's | yes |
| flush through all chains with no mismatch (Verilator, routed netlist) | 0 mismatches, and every flop holds its SCANDEF position | 3 of 16 chains lose a bit | yes |
| shift mode: no setup or hold violation, slow, typical and fast corners | worst setup 0.000 ns at the lockup latches, which borrow time; hold 0.055 ns | worst setup 3.393 ns, hold 0.056 ns | yes |
| longest chain at most ceil(F/N) + 1 = 372 | 371 | 399 | yes |
| functional timing no worse than the baseline beyond rerun noise (0.104 ns at the slow corner) | setup -0.347 ns at the slow corner | -0.283 ns (reruns -0.385, -0.387) | at the slow corner, which binds: yes, 0.064 ns below the baseline. At typical and fast: **no**, 0.013 and 0.005 ns beyond those corners' band (known issue 4) |
| functional hold | 0.049 ns | 0.046 ns | yes |
| no new DRC violation | 0, router and KLayout deck | 0 | yes |
| cell area at most 3% above the baseline | 779,065 um2 (+0.01%) | 778,960 um2 | yes |
| scan wirelength at most the stock stitcher's (routed, per link) | 108,046 um | 205,490 um | yes, 47% below |
| equivalence with the pre-stitch netlist, scan enable 0 | pass | pass | yes |

Hold cells on chain links in the final database: 4 (3 from the engine, 1 from
the flow's repair, 45 um2 in all) against the baseline's 6 (98 um2). The engine
stitches the block in 0.8 s and reorders it in 1.0 s. Both variants pass
sign-off's DRC, LVS, routing, antenna, structure, crossings, constraint,
equivalence (with the synthesised netlist and with the RTL), power and IR
checks, and draw 28.3 mW on the workload at the signed-off periods.

On the reduced block, `make ci` passes all seven suites from a fresh clone in
19 minutes on four cores of a loaded machine, of which shift-mode timing and its
tests take 73 s (run record "Reduced packet buffer: shift-mode timing in CI").
The judge passes all six of its checks on the routed clutha variant, and its
worst shift-mode hold slack is 0.053 ns, at the fast corner.

The first release's bars are therefore met on the packet buffer, except
functional timing at the typical and fast corners, which lies 13 and 5 ps
beyond those corners' rerun spread with over 2.3 ns of slack (known issue 4).
The header parser and the netlist drop of the second release are not started.

## Known issues

This is the project's one list of what is open, skipped or unmet. Each item
gives its reason.

1. **Functional setup at the slow corner is negative in every full-size run**
   (baseline -0.283 ns, reruns -0.385 and -0.387 ns, clutha -0.347 ns), on the
   egress path from `u_egress_fifo.read_bin[*]` to `u_egress.deficit[*]`. The
   periods sit at the stock flow's limit and are not eased, so the clutha
   variant is judged against the baseline within the rerun spread. Listed in
   `signoff/pending` for both variants.
2. **SRAM pin slew and load at the slow corner fail sign-off's electrical check
   in every run, baseline included** (two SRAM inputs over the 0.595 ns slew
   limit, two outputs over 64 fF). The flow's 20% slew and capacitance margins
   do not cover the step to extracted wires. Listed in `signoff/pending`.
3. **Sign-off's function group (bench, coverage, mutants, gate simulation) was
   not run on the full block.** Its `equiv` and `rtl` checks could not run in
   the clean-checkout sign-off, because the [[inserted]] entry then held scan
   enable at an output pin, which sign-off does not take. With `SCE` of every
   scan flop held at 0 instead, both passed on both variants' final databases,
   together with power and IR, in a second run
   (`--only equiv,rtl,power,ir`) on the same build.
4. **At the typical and fast corners the functional timing bar is missed.**
   The clutha variant's functional setup is 0.021 and 0.010 ns below the
   baseline's, which is 0.013 and 0.005 ns beyond those corners' rerun spread
   (0.008 and 0.005 ns), with 2.3 and 2.5 ns of slack left (2.325 and
   2.509 ns against 2.346 and 2.519 ns). This is the first attempt measured
   there. The worst path at both corners is the
   output path from the falling-edge `u_egress.frame_q` to `eg_frame`, whose
   `Q` net carries 11 fF in the clutha variant and 8 fF in the baseline,
   because its scan link runs farther. The stitch does not weigh a flop's
   functional criticality when it orders the links. Until the functional SDC
   bounded the lockup latches' D pins, sign-off showed 0.000 ns for these
   corners, because the latches borrow time; the figures here come from a
   timing-only sign-off of the same databases with that bound.
5. **At global route the flow's repair inserts 33 buffers in the clutha
   variant against 16 in the baseline**, from the same start (-1.45 against
   -1.47 ns). The cause is not shown. The latch's zero slack keeps the
   repair's reported WNS at 0.000 ns, so its log does not show where the
   functional paths ended.
6. **The packet buffer's clock periods are slow** (28, 23 and 15 ns). The RTL
   computes a 128-bit frame check in one cycle and has long core and egress
   update paths; the periods are the stock flow's limit for that RTL and are
   not eased.
7. **The second release is not started:** the header parser block and the
   packet buffer's netlist drop with a new queue and a renamed domain.
8. **The stock stitch's stage key covers the whole setup file**, so a change to
   a setting that only the clutha steps read (the hold margin, say) makes
   `make baseline` stitch and build the stock variant again.
9. **The test-control register is not marked dont-touch during the clutha
   steps.** The Tcl layer refuses to edit a net that a dont-touch cell drives,
   and the scan-enable pins must join the register's output net. The setup's
   register record keeps the register out of the chains instead.
10. **The flush is zero-delay**, so it cannot see a hold race; shift timing
    rests on sign-off's shift mode.
11. **The equivalence check runs every register on one implicit clock**, checks
    clock wiring only by tracing each clock pin to its source and edge, models
    clock gates as AND gates and cuts latches and SRAMs.
12. **The reorder's predicted hold slack leaves out the shift SDC's 0.05 ns hold
    uncertainty**, so predictions are about 49 ps optimistic on the reduced
    block. The 0.10 ns hold margin covers it there.
13. **The hold margin rests on one calibration run of the reduced block**, and
    its scan-out figure on four links timed by hand after the timing export was
    fixed, not on a rerun of the flow.
14. **The tracer checks a lockup latch's clock by domain and phase, not by
    net.** The clock-tree builder clones the inverters in front of falling-edge
    flops, so after the tree a latch's gate and its launcher's clock pin can sit
    on two clones of one inverter. The tracer therefore accepts a gate from the
    launcher's domain with the launcher's parity, which a gate on another
    branch of the same tree would also pass. The latch checks came after the
    full-size run; `clutha trace` with them passes on that run's clutha
    database and names the latch when its cell or its gate's domain is changed
    in the design view.
15. **A scan cell without Liberty `test_cell` markings is taken to have an
    active-high scan enable.** Every kit scan cell has them.
16. **The distance grid closes channels narrower than one grid pitch** (about
    two rows), and a tree node whose sinks need both clock polarities earns no
    common-path credit in the reorder's prediction (24 such nodes at full size).
17. **The scan ports sit near two corners of the die** (`pins.tcl`), so both
    variants' scan wirelength includes long legs from the ports to the chains'
    ends.
18. **Planted fault F005 was shown equivalent only on the reduced block.**
19. **The chain judge takes dont-touch flops by the flow's name pattern**, not
    by the database flag, and the scan wirelength script's traced mode finds
    scan cells by their `SCD` pin name.
