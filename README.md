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
| [Bringing up a block](doc/bringup.rst) | what a block must provide, where each step goes, what to do about each error and report item |
| [Packet buffer](doc/packet_buffer.rst) | the first test block |
| [Header parser](doc/header_parser.rst) | the second test block |
| [Packet buffer, second revision](doc/packet_buffer_r2.rst) | the packet buffer's netlist drop, with a ninth queue and a renamed domain |

## Building and testing

You need OpenROAD, Yosys, Verilator, OpenROAD-flow-scripts (`FLOW_HOME`) and
the ihp-sg13g2 kit (`PDK_ROOT`). `.ci/run` installs the Debian packages that
the project uses and runs the test command:

    make ci

It builds the engine and runs ten suites: the engine's unit and command
tests, the Tcl-layer tests, the tests of the independent checks with the
check that the packet buffer's second revision uses the first revision's setup
file byte for byte, the smoke tests of both packet buffer revisions and of the
header parser, the reduced packet buffer (two SRAMs, four chains) through stitch, clock tree, reorder and hold cells,
routing, the hold repair after routing, the judge and shift-mode timing, the
tests of the shift-mode timing step, the tests of the hold repair, and the
planted faults. The judge traces every chain with the engine in a
fresh process, and runs the independent chain judge, the flush with its
position check, equivalence with the pre-stitch netlist, the undriven-input
check, scan wirelength, the check that every dont-touch and register flop
kept its cell and connections, and the proof of the shift-mode SDC's
exceptions from the netlist. Shift-mode timing (`flow/shift_timing.sh`) runs
sign-off's timing checks on the routed block and fails on any shift-mode slack
below zero at the slow and fast corners, with extracted parasitics and the 5%
derate. It prints the functional slack without judging it, because the
functional bar compares full-size runs with the baseline. Its tests take a hold
cell off a chain link in a copy of the routed database, which must then fail
shift-mode hold. The clutha variants repair shift-mode hold on the routed
chain links in a stage of their own before the final stage (user guide, "Hold
repair after routing"). Its tests check that the routed block comes through
it byte for byte, and that a copy without one of its hold cells gets a cell
back and passes sign-off's shift timing at every corner.
`make test` runs the first three suites alone. `clutha --version` and
`clutha::version` give the release, 2.0.

Full-size runs are outside CI, one make target for each block:
`make full-packet_buffer`, `make full-packet_buffer_r2` (the packet buffer's
second revision, a netlist drop) and `make full-header_parser`. Each builds the
shared placement, then the stock baseline, the clutha variant and the clutha
stitch without the reorder (`clutha_noreorder`, whose shift hold is left to the
flow's own repair) side by side from that one placed database. It judges all
three and counts their hold cells on chain links, signs off the baseline and
the clutha variant in full and `clutha_noreorder` for timing and cell area, and
writes a summary to `build/BLOCK/full/summary.md`. `NOISE=1` adds the two
rerun-noise variants, signed off for timing, which are needed only when a block
is frozen. `VARIANTS="..."` builds only the variants named, and `FULL_CORES=N`
leaves the rest of the machine to another run. `make full BLOCK=...` does the
same for any block. `make period-search BLOCK=header_parser PERIODS="28 30 32"
SEARCH_STAGE=final` runs the stock flow at several clock periods side by side
(`flow/period_search.sh`). One variant is signed off by hand with
`signoff run signoff/packet_buffer.toml -D variant=clutha -D stitcher=clutha`.
Every stage's database stays under `build/`, and a stage is redone only when
the content of its inputs changes.

| layout | content |
|---|---|
| `engine/` | the engine and its tests |
| `tcl/` | the Tcl layer |
| `flow/` | the block flow driver, hooks and judge |
| `scripts/` | independent checks: flush, chain judge, equivalence, scan wirelength, undriven pins, dont-touch and register flops kept, shift-mode exceptions; the comparison of predicted and signed-off link hold slack |
| `tests/cases/` | test blocks, unit-test views, small designs |
| `tests/shift/` | tests of CI's shift-mode timing step and of the hold repair after routing |
| `tests/faults/` | planted faults that CI must catch |
| `signoff/`, `designs/` | sign-off configurations |
| `runs/` | records of the runs that decided something |

## Release 1.0

Release 1.0 met every first-release bar on the full-size packet buffer. Its
figures come from `make full BLOCK=packet_buffer` on a clean checkout of
f63f6a8 (run record "Packet buffer release 1.0"), with engine 1.0. The engine,
the Tcl layer and the clock-tree hooks have changed since (version 2.0, below),
so these figures describe release 1.0 and not the present commit.
F = 5,935 scan elements, N = 16 chains.

| bar | clutha | stock stitcher (baseline) | met |
|---|---|---|---|
| every chain traces and matches the SCANDEF | `clutha trace` passes; the independent judge follows all 16 chains | no SCANDEF of the engine's | yes |
| flush through all chains with no mismatch (Verilator, routed netlist) | 0 mismatches, and every flop holds its SCANDEF position | 3 of 16 chains lose a bit | yes |
| shift mode: no setup or hold violation, slow, typical and fast corners | setup 0.000 ns at the lockup latches, which borrow time; hold 0.049 ns | setup 3.393 ns, hold 0.056 ns | yes |
| longest chain at most ceil(F/N) + 1 = 372 | 371 | 399 | yes |
| functional setup no worse than the baseline beyond rerun noise (0.104, 0.008 and 0.005 ns) | -0.383, 2.348 and 2.521 ns at the slow, typical and fast corners | -0.283, 2.346 and 2.519 ns | yes, at every corner; 4 ps inside the band at the slow corner |
| functional hold | 0.050 ns | 0.046 ns | yes |
| no new DRC violation | 0, router and KLayout deck | 0 | yes |
| cell area at most 3% above the baseline | 779,087 um2 (+0.016%) | 778,960 um2 | yes |
| scan wirelength at most the stock stitcher's (routed, per link) | 108,860 um | 205,490 um | yes, 47% below |
| equivalence with the pre-stitch netlist, scan enable 0 | pass | pass | yes |

Hold cells on chain links: 3 (1 from the engine, 2 from the flow's repair,
40.0 um2) against the baseline's 6 (98.0 um2). Without the reorder
(`clutha_noreorder`, the same stitch) the repair adds 2 (32.7 um2) and scan
wirelength is 109,404 um, so on this block the reorder saves 0.5% of scan wire
and no hold cell. The baseline reproduced its frozen figures to the picosecond.
Both signed-off variants pass sign-off's placement, macros, grid, routing,
antenna, power (28.3 mW), IR (0.073%), DRC, LVS, size, equivalence with the
synthesised netlist and with the RTL, structure, crossings, corners,
parasitics, clocks, SDC, constrained and exceptions checks, and the function
group (bench, coverage, gate simulation, mutants). Slack and electrical stay
open (known issues 1 and 2). The engine stitches the block in under a second.

## Second release (2.0)

Version 2.0 of the engine and the Tcl layer fixes thirteen of the sixteen
cases that two design reviews found (design review, "Review of functional criticality and the
hold margin" and "Review of divided clocks, gated branches and renamed
domains"). Each domain is now keyed on the test-clock mux nearest its flops,
gate-built muxes are found from functional-mode constants, the hold-cell
planner sizes its strings at each corner with derated delays and keeps a setup
margin (the setup key `setup_margin`, 0.10 ns by default), and links into
same-edge lockup latches get cells. The clock-tree hooks take the block's
clocks from its flow configuration, and a pre-tree hook holds a divided
clock's generated clock back from the tree builder. Since 6ee506c the stitch
and the reorder charge a critical launcher's link from the receiver's scan
data pin to a tree over the launcher's `Q` pin and its sinks' pins (the design
view, now version 2, carries each master pin's centre), and the junction
before a segment that ends in a lockup latch enters it away from its most
critical launcher, so that this launcher always ends the segment beside the
latch. Every block's clutha figures below come from this engine.

The header parser's flow estimates wires with a wire RC script fitted to
sign-off's extraction (run record "Wire RC correlation"), because the kit's
values took long Metal4 and Metal5 nets at about half their capacitance. Its
class-clock mux sits before the divider's gate, so that the test clock
reaches both domains through the same tree. It repairs slew and load again on
the global router's final routes, and gives each cluster of falling-edge
registers one clock inverter (run record "Header parser: electrical repair
after global route").

The second release names three full-size blocks. What stands at the end of
this round:

| block | baseline and freeze | clutha at 2.0 | bars |
|---|---|---|---|
| packet buffer, second revision (a ninth queue, the egress domain renamed transmit) | frozen at 246b975 with two reruns (run record "Packet buffer second revision: baseline and rerun noise") | built, judged and signed off from clean checkouts with the first revision's setup file, last at 6ee506c (run record "Packet buffer second revision: clutha at version 2.0") | all met but functional setup at the slow corner, missed by 0.207 ns (below); the attempt before missed the typical corner by 3 ps |
| header parser | frozen again at 28 ns (c6edaee) with two reruns from a clean checkout of 2318ed9, after the repair on the final global routes and the clustered clock inverters (run records "Header parser: baseline and rerun noise" and "Header parser: electrical repair after global route"); the baseline passes sign-off's electrical check and fails its shift-mode port skew and output hold at `in_ready` | clutha and `clutha_noreorder` built, judged and signed off on the frozen placement from a clean checkout of c6edaee (run record "Header parser: clutha at version 2.0") | every functional setup bar met (1.201, 4.904 and 5.124 ns against bars of 0.250, 4.558 and 4.886 ns); longest chain 315 (bar 316); judge, trace, flush and kept pass; electrical passes; cell area +0.355%; DRC 0; scan wirelength 74,104 um against 115,866; shift mode not clean (output hold at `scan_out[8]` -0.075 ns); 63 link hold cells against 47 |
| packet buffer, first revision | frozen figures of release 1.0, from the same placement (the stock stages were not rebuilt) | clutha and `clutha_noreorder` built, judged and signed off from a clean checkout of 93a047a, the present engine (run record "Packet buffer at version 2.0") | functional setup met at every corner (-0.149, 2.351 and 2.522 ns against bars of -0.387, 2.338 and 2.514 ns); longest chain 371; judge, trace, flush and kept pass; 2 link hold cells (23.6 um2) against 6; scan wirelength 109,196 um against 205,490; shift mode clean; cell area +0.012%; DRC 0 |

Packet buffer, second revision, F = 6,082, N = 16, third attempt at 6ee506c
(run record "Packet buffer second revision: clutha at version 2.0"):

| bar | clutha | stock stitcher (baseline) | met |
|---|---|---|---|
| every chain traces and matches the SCANDEF | `clutha trace` passes; the independent judge follows all 16 chains | no SCANDEF of the engine's | yes |
| flush through all chains with no mismatch (Verilator, routed netlist) | 0 mismatches | 3 of 16 chains lose a bit | yes |
| shift mode: no setup or hold violation, slow, typical and fast corners | setup 0.000 ns at the lockup latches, which borrow time; hold 0.044 ns | setup 3.290 ns, hold 0.049 ns | yes |
| longest chain at most ceil(F/N) + 1 = 382 | 381 | 402 | yes |
| functional setup no worse than the baseline beyond rerun noise (0.189, 0.0045 and 0.0052 ns) | -1.112, 2.3581 and 2.5300 ns at the slow, typical and fast corners | -0.716, 2.3614 and 2.5316 ns | typical and fast yes; slow no, 0.207 ns below the bar of -0.905 ns (known issue 25) |
| functional hold | 0.048 ns | 0.049 ns | yes |
| no new DRC violation | 0, router and KLayout deck | 0, router and KLayout deck | yes |
| cell area at most 3% above the baseline | 798,686 um2 (+0.034%) | 798,412 um2 | yes |
| scan wirelength at most the stock stitcher's (routed, per link) | 111,567 um | 211,838 um | yes, 47% below |
| equivalence with the pre-stitch netlist, scan enable 0 | pass | pass | yes |

The setup file is the first revision's, byte for byte, and CI's checks suite
fails if the two differ. The stitch named the renamed domain's partitions
`clk_tx_rise` and `clk_tx_fall` from the netlist. Hold cells on chain links:
9 (2 from the engine, 7 from the flow's repair, 136.1 um2) against the
baseline's 7 (114.3 um2); the repair's seven are the same in every variant.
Without the reorder (`clutha_noreorder`) the same stitch meets every
functional bar (-0.842, 2.3634 and 2.5328 ns). The clutha variant passes
sign-off's placement, macros, grid, routing, antenna, power (28.39 mW), IR
(0.068%), DRC, LVS, size, equivalence with the synthesised netlist and with
the RTL, structure, crossings, corners, parasitics, clocks, electrical, SDC,
constrained and exceptions checks, and fails slack at the slow corner as the
baseline does. Sign-off's bench groups were not run on this revision.

Header parser at 28 ns, F = 3,779, N = 12, second freeze (run record "Header
parser: clutha at version 2.0"):

| bar | clutha | stock stitcher (baseline) | met |
|---|---|---|---|
| every chain traces and matches the SCANDEF | `clutha trace` passes; the independent judge follows all 12 chains | no SCANDEF of the engine's | yes |
| flush through all chains with no mismatch | 0 mismatches | the position check fails on chains 3 and 7 | yes |
| shift mode: no setup or hold violation, slow, typical and fast corners | every chain link meets setup and hold; output hold at `scan_out[8]` -0.075 ns at the slow corner | output hold at `in_ready` -0.351 ns | no (known issue 21) |
| longest chain at most ceil(F/N) + 1 = 316 | 315 | 339 | yes |
| functional setup no worse than the baseline beyond rerun noise (1.354, 0.029 and 0.015 ns) | 1.201, 4.904 and 5.124 ns at the slow, typical and fast corners | 1.605, 4.586 and 4.901 ns | yes |
| functional hold | 0.026 ns at the fast corner | 0.031 ns | yes |
| no new DRC violation | 0, router and KLayout deck | 0, router and KLayout deck | yes |
| cell area at most 3% above the baseline | 558,743 um2 (+0.355%) | 556,767 um2 | yes |
| scan wirelength at most the stock stitcher's (routed, per link) | 74,104 um | 115,866 um | yes, 36% below |
| equivalence with the pre-stitch netlist, scan enable 0 | pass | pass | yes |

Both pass sign-off's electrical check and clock slew. The clutha variant
passes the shift-mode port skew (0.581 ns against 0.6 ns), which the baseline
fails (0.764 ns), and the baseline's output hold at `in_ready`, and it misses
the output hold at `scan_out[8]`, whose chain ends at a parse-clock register
that the test clock reaches early (known issue 21). Hold cells on chain links:
63 (32 from the engine, 31 from the flow's repair, 814.6 um2) against the
baseline's 47 (767.5 um2) and 35 without the reorder (571.5 um2), known issue
26. Without the reorder (`clutha_noreorder`) every functional bar and every
link's shift hold is met, and the output hold at `scan_out[8]` misses by
0.288 ns. The first freeze's figures are kept in the same run record.

On the reduced block, `make ci` passed all nine suites from a fresh clone of
8702863 with an empty home folder in 18 minutes, while two full-size runs and
a sign-off shared the machine, and from a fresh clone of dd55e4c in 13 minutes
on an idle machine. Later commits change only documents, run records and
`signoff/pending`. The run record "Reduced packet buffer: shift-mode timing in
CI" gives the reduced block's shift figures.

## Known issues

This is the project's one list of what is open, skipped or unmet. Each item
gives its reason.

1. **Functional setup at the slow corner is negative in every full-size run**
   (release: baseline -0.283 ns, clutha -0.383 ns, `clutha_noreorder`
   -0.365 ns), on the egress path from `u_egress_fifo.read_bin[*]` through the
   repair's `sg13g2_buf_1` fanout trees to `u_egress.deficit[*]`. The periods
   sit at the stock flow's limit and are not eased. Listed in
   `signoff/pending` for every variant. The second revision keeps those
   periods, and its baseline ends at -0.716 ns on a path from
   `u_ingress_fifo.read_bin[0]` to `u_core.write_pointer[42]`.
2. **SRAM pin slew and load at the slow corner fail sign-off's electrical check
   in every run, baseline included** (SRAM inputs over the 0.595 ns slew limit,
   outputs over 64 fF). The flow's 20% slew and capacitance margins do not
   cover the step to extracted wires. Listed in `signoff/pending`. On the
   second revision the baseline passes the check and one of its reruns has one
   SRAM output at 64.01 fF against 64 fF.
3. **The slow corner's functional slack moves by up to 0.25 ns between netlists
   that differ only in their scan links** (-0.347, -0.530 and -0.383 ns over
   the three attempts), through the repair's choices on the egress path, while
   the frozen band (0.104 ns) comes from three runs of the baseline. The
   release meets the bar there by 4 ps. On the second revision the clutha
   variant ends at -0.676, -1.025 and -1.112 ns over three engines, and the
   stitch without the reorder at -1.099 and -0.842 ns, all on the core's
   write-pointer path through the repair's `sg13g2_buf_1` fanout buffers,
   which carries no scan link, against a band of 0.189 ns.
4. **The hold margin does not cover every link.** It is the largest error of
   the flop and latch links of the run at 22f8daa (58.4 ps, so 0.06 ns). The
   release run, which did not set it, had one flop link 73.3 ps optimistic, and
   one link signed off below 0.06 ns, none below zero. Links from scan-in
   ports, into scan-out ports and out of lockup latches had errors of up to
   434, 254 and 230 ps. Part of it came from the links view, which took the
   port budgets' reference register before it loaded any wires (0.53 ns at the
   header parser's slow corner) and now reads the SDC after them, as sign-off
   does. Timed on the routed block with sign-off's SPEF, the view then equals
   sign-off on every link of all three blocks. What is left is the placement
   estimate of long wires, up to 0.51 ns optimistic on port legs and links out
   of lockup latches, and the cells that the flow's repair adds after the view
   (run record "Link slack against sign-off on one database"). The hold repair
   after routing times those links as sign-off does and gives cells to any
   below 0.02 ns.
5. **Two cases of the review of functional criticality and the hold margin
   and one of the review of divided clocks stay open** (design review): links
   from scan-in ports, into scan-out ports and out of lockup latches are not
   covered by the margin, the margin is calibrated on one run at one corner,
   and a drop that renames a synchroniser while the flow's dont-touch pattern
   names the old hierarchy gets it stitched. The other thirteen cases of the two
   reviews are fixed in version 2.0, each with a test or, for one, in the user
   guide's text.
6. **The test-control register and the synchronisers are not dont-touch
   through the whole flow.** The installed OpenROAD refuses any pin edit on a
   dont-touch cell (ODB-0369, ODB-0370, RSZ-3006), so keeping the flags on
   needs a buffer in front of every shared input of those cells from the
   floorplan on, which changes the frozen shared placement (118 buffers on the
   reduced block, where it was built and passed the judge). It was not run at
   full size. The flow sets the flags in the floorplan, the stitch, after the
   tree and before the final report. The judge's kept check found every
   dont-touch and register flop with its cell and connections, buffers aside,
   in all three release databases.
7. **At global route the flow's repair inserts 31 buffers in the clutha
   variants against 16 in the baseline**, from the same start. The cause is
   not shown.
8. **The packet buffer's clock periods are slow** (28, 23 and 15 ns). The RTL
   computes a 128-bit frame check in one cycle and has long core and egress
   update paths; the periods are the stock flow's limit for that RTL and are
   not eased.
9. **The second release misses two bars.** On the header parser the clutha
   variant misses shift-mode output hold at `scan_out[8]` by 0.075 ns (known
   issue 21), and on the packet buffer's second revision it misses functional
   setup at the slow corner by 0.207 ns (known issues 3 and 25). The first
   revision's baseline is release 1.0's, built at f63f6a8 from the same
   placement; its stock stages were not rebuilt under version 2.0's clock-tree
   hooks. No single run from one clean checkout has rebuilt all three blocks.
10. **The flow stops on any flop that the classifier leaves out** (FLW 955)
    and takes one `register` record only (FLW 941). The clock-tree hooks take
    the block's clocks from `FUNCTIONAL_CLOCKS`, `TEST_CLOCKS` and
    `CLOCKS_AFTER_TREE` in its flow configuration.
11. **The stock stitch's stage key covers the whole setup file**, so a change to
    a setting that only the clutha steps read (the hold margin, say) makes
    `make baseline` stitch and build the stock variant again.
12. **The flush is zero-delay**, so it cannot see a hold race; shift timing
    rests on sign-off's shift mode.
13. **The equivalence check runs every register on one implicit clock**, checks
    clock wiring only by tracing each clock pin to its source and edge, models
    clock gates as AND gates and cuts latches and SRAMs.
14. **The tracer checks a lockup latch's clock by its tree root and parity,
    not by net.** The clock-tree builder clones the inverters in front of
    falling-edge flops, so after the tree a latch's gate and its launcher's
    clock pin can sit on two clones of one inverter. The tracer therefore
    accepts a gate below the launcher's test-clock mux with the launcher's
    parity, which a gate on another branch of the same tree would also pass.
15. **A scan cell without Liberty `test_cell` markings is taken to have an
    active-high scan enable.** Every kit scan cell has them.
16. **The distance grid closes channels narrower than one grid pitch** (about
    two rows), and a tree node whose sinks need both clock polarities earns no
    common-path credit in the reorder's prediction (24 such nodes at full size).
17. **The scan ports sit near two corners of the die** (`pins.tcl`), so every
    variant's scan wirelength includes long legs from the ports to the chains'
    ends.
18. **Planted fault F005 was shown equivalent only on the reduced block**, and
    the SDC faults are drawn from the shift-mode SDC alone, since a flow-SDC
    fault would need the whole reduced flow again in CI.
19. **The scan wirelength script's traced mode finds scan cells by their `SCD`
    pin name**, and its two fixes from the release run (links through a
    repair's fanout buffer, wire joined on a diode's pin) were checked on the
    release databases only, not by a test case of their own.
20. **The testbench catches 29 of the default 30 mutants and 19 of 20 in
    control logic, but 23 and 15 with `--seed 2`** (run record "Packet buffer:
    function checks at full size"), so its new checks are partly fitted to
    the default draw.
21. **The header parser's shift mode fails sign-off's port skew of `test_clk`
    and the output hold at `in_ready`, baseline included** (run record
    "Header parser: electrical repair after global route"). The tree builder
    balances the parse and class branches under `clk`, with about 1.3 ns of
    `delaybuf_*_clk` buffers on `clk`'s own net ahead of the parse-clock mux,
    and `test_clk` enters that mux behind them. In shift mode the parse
    registers therefore see the test clock at about 1.5 ns against a mean of
    2.34 ns at the slow corner: port skew 0.764 ns against 0.6 ns, and
    `in_ready`, which a parse register launches against that mean, misses hold
    by 0.351 ns. Balancing the test clock's own branches is not done. The
    electrical check passes on the baseline since the repair on the final global
    routes (third attempt, after the 20% margins with the kit's wire RC and then
    the fitted wire RC). One net of the first rerun stays over the limits
    (4.0 ns, 311.5 fF), which that repair found and did not mend, for a reason
    not traced. All are the stock flow's and listed in `signoff/pending`.
22. **The flow's repair adds about 500 hold buffers to the full header
    parser** (508 after the tree and 19 at global route at 28 ns, 8,606 um2 in
    all, 1.5% of the cell area), mostly on paths into the divided clock's
    registers that the flow's two-corner session sees and a one-corner
    session does not, because OpenSTA mixes the corners in the generated
    clock's latency. Baseline and clutha variants share it.
23. **The shift SDCs' crossing from the test-control clock has no proof.**
    The judge's exempt check (user guide, "Shift-mode exceptions") reads each
    final database with its shift SDC as sign-off does, takes the exempted pins
    from OpenSTA's `write_sdc`, and proves every exempted data input and reset
    port from the netlist and Liberty. On the full-size clutha databases it
    proved 7,091 inputs of the packet buffer, 7,329 of its second revision and
    4,195 of the header parser (the header parser's baseline too), and 1,109
    on the reduced block, with no failure. The header parser's bound and hold
    drop from `tcr_clk` to `test_clk` cross between two clocks and rest on the
    tester stopping the test clock while it loads the register, so the check
    prints them without judging them. The functional reset ports still reset
    their reset synchronisers in shift mode (4 to 10 flops for each port), and
    the check accepts that only because those flops' state reaches nothing but
    exempted inputs there. It accepts `tcr_rst_n` because asserting it resets
    the register out of shift mode. SRAM inputs and non-scan flops are
    proved by that containment, not by a function of their own.
24. **Domain names made unique by a suffix carry the mux instance name**
    (for example `clk_u_clock_mux_class.u_mux_rise`), so a drop that renames
    that instance renames the partition too.
25. **The packet buffer's second revision misses functional setup at one
    corner in each of three attempts** (run record "Packet buffer second
    revision: clutha at version 2.0"). The first (312563f) missed the typical
    corner by 3 ps on the path from the falling-edge `u_transmit.frame_q` to
    the port `tx_frame`, whose `Q` net carried a scan link that the engine
    measured between cell centres as 4.3 um. The second (eaaf5b1) measured it
    between pins as 18.8 um but kept the order, because the junction before
    the transmit segment had entered it at `frame_q`, which could then not end
    the segment, and missed the typical corner by 2.4 ps. The third (6ee506c)
    enters such a segment away from its most critical launcher, so `frame_q`
    drives the lockup latch beside it, and meets the typical corner (2.3581
    against 2.3569 ns) and the fast one, and misses the slow corner by
    0.207 ns (-1.112 against -0.905 ns) on the write-pointer path of known
    issue 3. The stitch without the reorder meets every corner in the third
    attempt. The first revision's three attempts at its own timing are in the
    run record "Packet buffer: functional timing at every corner".
26. **On the header parser clutha ends with more hold cells on chain links
    than the baseline** (second freeze: 63 against 47, 814.6 against
    767.5 um2; 35 without the reorder). The flow's repair puts strings of
    `sg13g2_dlygate4sd3_1` on the links from the scan-in ports in every
    variant (all 47 of the baseline's, 31 of clutha's, all 35 without the
    reorder), because those links end on the divided clock, whose latency the
    flow's two-corner session mixes (known issue 22). The engine adds 32: 9 on
    links from scan-in ports, one on the link into `scan_out[8]`, and 22 on
    links between flops that its view timed inside the header parser's
    0.10 ns hold margin. Without the reorder
    those links meet sign-off's shift hold with no cell, so on this block the
    margin costs cells that sign-off does not need (run record "Header parser:
    clutha at version 2.0").
27. **The header parser's reruns spread by 1.354 ns at the slow corner**
    (second freeze; 1.054 ns at the first), so its slow-corner bar (0.250 ns)
    is loose. The first rerun's worst path runs from
    `u_record_fifo.slots[1][323]` to `u_classifier.hits[31]`, 1.32 ns below
    the baseline's, and why that rerun loses it was not traced.
28. **The hold repair after routing has run on the reduced block only.** None
    of the full-size figures above comes from a flow with that stage. On the
    reduced block, the detailed router of its ECO also rerouted 22 nets that
    the ECO did not touch, 21 of them clock nets. Its first pass finds 24
    Metal1 and Metal2 spacing violations on the reread routing, on the
    unchanged routed block as well, which is the likely cause. It was not
    traced further. Every link is timed
    again after each round, so those changes are in its figures. An ECO round
    costs a whole detailed route (about 3 minutes on 3 cores at 4,000 cells).
