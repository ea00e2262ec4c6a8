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

It builds the engine and runs eleven suites, the checks, smoke and dont-touch suites in the background
while the reduced block is built, and the shift, hold and fault suites side by side after it: the engine's unit and command
tests, the Tcl-layer tests, the tests of the independent checks (the
reset-domain check of synthesised netlists among them) with the check that the
packet buffer's second revision uses the first revision's setup file byte for
byte, the smoke tests of both packet buffer revisions and of the
header parser, the reduced packet buffer (two SRAMs, four chains) through stitch, clock tree, reorder and hold cells,
routing, the hold repair after routing, the judge and shift-mode timing, the
tests of the shift-mode timing step, the tests of the hold repair, the
planted faults and the tests of the dont-touch marks. The judge traces
every chain with the engine in a fresh process, and runs the independent chain judge, the flush with its
position check, equivalence with the pre-stitch netlist, the undriven-input
check, scan wirelength, the check that every dont-touch and register flop
kept its cell and connections, and the proof of the shift-mode SDC's
exceptions from the netlist. Shift-mode timing (`flow/shift_timing.sh`) runs
sign-off's timing checks on the routed block and fails on any shift-mode slack
below zero at the slow and fast corners, with extracted parasitics and the 5%
derate. It prints the functional slack without judging it, because the
functional bar compares full-size runs with the baseline. Its tests plant a
hold fault in a copy of the routed database and time the copy, which must
fail shift-mode hold at the fast corner on the faulty link. The first engine
hold cell is taken off its chain link, and a delay cell is routed in between
the clock pin of that link's receiver and its clock net, because the engine
may add a cell for margin alone. A block without engine hold cells gets the
delay cell on a link of its SCANDEF instead. The clutha variants repair
shift-mode hold on the routed chain links in a stage of their own before the
final stage (user guide, "Hold repair after routing"). Its tests check that
the routed block comes through it byte for byte, and that on the same faulty
copy it adds a string that drives the receiver, changes the wires of no net
outside the repaired link and its neighbours, ends without a routing or DRC
violation and passes sign-off's shift timing at every corner. With no round
allowed, the link must be left unchanged, with a verdict that agrees with the
slack that the stage printed for it at the start.
The last suite, `tests/dont_touch/run.sh`, covers the dont-touch marks that
the flow takes from `dont_touch` attributes in the RTL (bring-up guide,
"Dont-touch flags"). It synthesises small cases through the flow's own
synthesis stages, gives the synthesis stage lists that are missing, cut short
or wrong, and takes a copy of the packet buffer's second revision, with one
synchroniser's instance renamed, through the stitch in a reduced
configuration, where that synchroniser must stay out of every chain.
`make test` runs the first three suites alone. `clutha --version` and
`clutha::version` give the release, 2.0.

Full-size runs are outside CI, one make target for each block:
`make full-packet_buffer`, `make full-packet_buffer_r2` (the packet buffer's
second revision, a netlist drop) and `make full-header_parser`. Each builds the
shared placement, then the stock baseline, the clutha variant and the clutha
stitch without the reorder (`clutha_noreorder`, with neither the reorder nor
the engine's hold cells, but with the flow's repair and the hold repair after
routing) side by side from that one placed database. It judges all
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
| `tests/dont_touch/` | tests of the dont-touch marks from the RTL, the renamed synchroniser among them |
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

Version 2.0 of the engine and the Tcl layer fixes every case but one that two
design reviews found (design review, "Review of functional criticality and
the hold margin" and "Review of divided clocks, gated branches and renamed
domains"). The flow closes the last one, a drop that renames a synchroniser,
by taking dont-touch from attributes in the RTL (known issue 5). Each
domain is keyed on the test-clock mux nearest its flops,
gate-built muxes are found from functional-mode constants, the hold-cell
planner sizes its strings at each corner with derated delays and keeps a setup
margin (the setup key `setup_margin`, 0.10 ns by default), and links into
same-edge lockup latches get cells. The stitch and the reorder charge a
critical launcher's link between real pin positions (the design view, version
2, carries each master pin's centre), and the junction before a segment that
ends in a lockup latch enters it away from its most critical launcher.

Since the third attempts below, the links view reads the shift SDC after the
wires, as sign-off does, and equals sign-off on every link of a routed block.
What it cannot see before routing is the step to routed wires on long links,
so the setup record `port_links after_route` leaves the links from scan-in
ports and into scan-out ports to a new stage after routing. That stage times
every chain link on sign-off's extraction at the slow, typical and fast
corners, closes each one below 0.02 ns with delay cells placed and routed
incrementally, and traces the chains again (user guide, "Hold repair after
routing"). The judge also proves the shift SDCs' exceptions from the netlist.

The header parser's flow, and since the scheduler mend the packet buffer's
second revision's, estimates wires with a wire RC script fitted to sign-off's
extraction (run record "Wire RC correlation"), because the kit's values took
long Metal4 and Metal5 nets at about half their capacitance. The header
parser's class-clock mux sits before the divider's gate, so that the test clock
reaches both domains through the same tree. It repairs slew and load again on
the global router's final routes, and setup where those repairs' reroutes
took it below zero, and gives each cluster of falling-edge registers one clock
inverter (run record "Header parser: electrical repair after global route").
After the tree, the test input of the parse-clock mux gets copies of the delay
buffers that the tree builder put in front of its functional input, so that
both modes see a balanced tree (run record "Header parser: baseline and rerun
noise", third freeze).

The release run built all three full-size blocks, baselines included, with
`make full-packet_buffer`, `make full-packet_buffer_r2` and
`make full-header_parser` from one clean checkout of 33d8623 with an empty
build folder (run record "Release 2.0 run"). Every figure below comes from
that run. Both packet buffer revisions have since been laid out again with a
fix to their egress scheduler, so their columns describe the RTL before that
fix. The present figures of both are in the next section. Each shared placement has its frozen SHA-256, and each baseline
reproduced its frozen figures. Later commits change the dont-touch marks, the
hold repair after routing and documents, and are not in these figures.

| bar | packet buffer (F = 5,935, N = 16) | second revision (F = 6,082, N = 16) | header parser (F = 3,779, N = 12) |
|---|---|---|---|
| every chain traces and matches the SCANDEF, flush with no mismatch | met (baseline: 3 chains lose bits) | met (baseline fails the flush) | met (baseline fails the flush) |
| shift mode: no setup or hold violation at any corner | met, hold 0.055 ns (baseline 0.056) | met, hold 0.046 ns (baseline 0.049) | met, hold 0.053 ns (baseline -0.111, known issue 20) |
| longest chain at most ceil(F/N) + 1 | met, 371 of 372 (baseline 399) | met, 381 of 382 (baseline 402) | met, 315 of 316 (baseline 339) |
| functional setup, slow / typical / fast, no worse than the baseline beyond rerun noise | met: -0.373, 2.349, 2.521 ns against bars of -0.387, 2.338, 2.514 | **not met at the slow corner**: -1.008 against -0.905 ns (miss 0.103 ns, known issue 24); 2.360 and 2.531 against 2.3569 and 2.5264 met | met: 1.719, 4.918, 5.134 ns against bars of 1.586, 4.472, 4.829 |
| functional hold, fast | met, 0.048 ns (baseline 0.046) | met, 0.048 ns (baseline 0.049) | met, 0.019 ns (baseline 0.022, reruns spread 0.011) |
| no new DRC violation (router and KLayout deck) | met, 0 | met, 0 | met, 0 |
| cell area at most 3% above the baseline | met, +0.009% | met, +0.031% | met, +0.070% |
| scan wirelength at most the stock stitcher's | met, 109,207 against 205,490 um | met, 111,575 against 211,838 um | met, 74,226 against 115,992 um |
| equivalence with the pre-stitch netlist, scan enable 0 | met | met | met |

Hold cells on chain links, count and area:

| block | clutha | stock stitcher (baseline) | `clutha_noreorder` |
|---|---|---|---|
| packet buffer | 2, 32.7 um2, the flow's repair | 6, 98.0 um2 | 2, 32.7 um2 |
| second revision | 7, 114.3 um2, the flow's repair | 7, 114.3 um2 | 7, 114.3 um2 |
| header parser | 27, 437.3 um2 (23 the flow's repair, 4 the repair after routing) | 29, 473.6 um2 | 30, 486.2 um2 |

Clutha has no more hold cells on chain links than either comparison on any
block. The engine takes under a second and under 120 MB for each step: 0.54,
0.74 and 0.49 s to stitch, reorder and plan hold cells on the packet buffer,
0.55, 0.74 and 0.53 s on its second revision, and 0.37, 0.56 and 0.37 s on the
header parser, each step run again from its views with the run's binary.

The judge passed all eight checks (trace, chain judge, flush, equivalence,
undriven inputs, scan wirelength, dont-touch and register flops kept, and the
shift-mode exceptions) on every clutha variant. The baseline and the clutha
variant of each block ran sign-off's timing, layout, decks, logic, function and
project groups, the bench groups included. Slack stays open at the slow
corner on both packet buffer revisions and on the header parser's baseline,
and electrical on the first revision (known issues 1, 2 and 20). The header
parser's gate simulation fails on both variants (known issue 27). The record
check failed because runs/signoff.csv lacked these runs' rows, which are now
written from their reports. The lock, frozen, rebuilt, levels, goals and
faults checks had nothing to judge. The release is not complete: the second
revision misses its slow-corner bar after four attempts.

## Packet buffer after the scheduler mend

The scheduler retires a request only when its last word leaves the output
register, so that an egress reset (a transmit reset on the second revision)
loses at most two stored packets (8b3038c), and since the scheduler mend the
next request can issue at that same edge, which gives back the drain rates of
the specification (38a84e8). Both revisions were laid out again with their
baselines and two reruns each (run record "Packet buffer: both revisions laid
out again after the scheduler mend"). The first revision's figures come from
a clean checkout of 38a84e8. The second revision's come from a clean checkout
of e7f536e, whose flow estimates wires with the RC fitted to sign-off's
extraction. With the kit's RC its clutha variant missed the slow-corner bar
in this layout too, by 0.189 ns: the repair saw the worst path at +0.05 ns
on its estimate, and sign-off found it at -1.18 ns, decided by the coupling
that routing gave one long Metal5 net. The bars are the worst of each
baseline and its two reruns.

| bar | packet buffer (F = 5,936, N = 16), kit RC | second revision (F = 6,083, N = 16), fitted RC |
|---|---|---|
| every chain traces and matches the SCANDEF, flush with no mismatch | met (baseline fails balance and the flush) | met (baseline fails balance and the flush) |
| shift mode: no setup or hold violation at any corner | met, hold 0.029 ns (baseline 0.002, its reruns -0.042 and -0.046) | met, hold 0.023 ns (baseline 0.049) |
| longest chain at most ceil(F/N) + 1 | met, 371 of 372 (baseline 399) | met, 381 of 382 (baseline 402) |
| functional setup, slow / typical / fast, no worse than the baseline beyond rerun noise | **not met at the typical and fast corners**: -0.114, 2.297, 2.491 ns against bars of -0.794, 2.330, 2.510 (known issue 3) | met: 1.177, 2.322, 2.507 ns against bars of 1.064, 2.256, 2.473 |
| functional hold, fast | **not met**: 0.051 ns against a bar of 0.054 ns (known issue 3) | met, 0.0485 ns against a bar of 0.0484 ns |
| no new DRC violation (router and KLayout deck) | met, 0 | met, 0 |
| cell area at most 3% above the baseline | met, -0.023% | met, +0.008% |
| scan wirelength at most the stock stitcher's | met, 106,833 against 203,939 um | met, 110,220 against 213,329 um |
| equivalence with the pre-stitch netlist, scan enable 0 | met | met |

Hold cells on chain links are 4 on the first revision (56.3 um2, three from the
flow's repair and one from the hold repair after routing) against the
baseline's 7 (114.3 um2) and the stitch without the reorder's 5, and 6
(98.0 um2, the flow's repair) against the baseline's 7 (114.3 um2) and the
stitch without the reorder's 6 on the second. On the first revision the hold
repair after routing found one link at 0.012 ns at the fast corner, below its
0.02 ns margin, and closed it with one cell in one round, with no routing,
antenna or DRC violation and 4 neighbouring nets rerouted. It was its first
round at full size in the form that keeps the other nets. On the second
revision it found no link below the margin.

The first revision misses its typical and fast bars by 0.033 and 0.019 ns on
the path from the falling-edge `u_egress.frame_q` to the port `eg_frame`,
whose required time follows the mean clock arrival of the egress registers
(known issue 3).

The judge passed all eight checks on every clutha variant. The baseline and
the clutha variant of each block ran sign-off's timing, layout, decks, logic,
function and project groups with the testbench of its commit, and passed all
but these: slack and electrical stay open on the first revision and
electrical on the second revision's clutha variant (known issues 1 and 2),
and the record check failed for want of rows in runs/signoff.csv, which are
now written from these reports. On the second revision sign-off also failed
slack on both variants and electrical on the baseline, because the pending
list of e7f536e still listed the misses of the kit's RC. With the present list
its timing group passes on the baseline and leaves only electrical open on
clutha. The `traffic` test's rate cases came after both commits. Sign-off's
bench and gate simulation with them then passed on the final clutha netlist
of each revision, and were not run again on the baselines.

## Known issues

This is the project's one list of what is open, skipped or unmet. Each item
gives its reason.

1. **The first revision's functional setup at the slow corner is negative
   in every run, baseline included.** At 38a84e8 its baseline ends at
   -0.563 ns and its reruns at -0.214 and -0.794 ns, and clutha at -0.114 ns on
   `u_egress_fifo.read_bin[2]` to `u_egress.deficit[47]`. Its flow still
   estimates wires with the kit's RC. The second revision's, which estimates
   them with the RC fitted to sign-off's extraction, ends at 1.064 ns
   (baseline) and 1.177 ns (clutha). The first revision has not been laid out
   with the fitted RC: such a run was started and had not finished at this
   commit. The periods are not eased. Listed in `signoff/pending`.
2. **SRAM pin slew at the slow corner fails sign-off's electrical check on
   the first revision in every run, and on both clutha variants of the second
   revision.** On the first revision (kit RC) the inputs of
   `u_core.gen_descriptor[1].u_ram` and `[2].u_ram` reach up to 0.64 ns in the
   baseline and 0.63 ns in clutha against the SRAM's 0.595 ns (0.69 ns in
   the stitch without the reorder, which also has one gate input over),
   because the flow's 20% slew and capacitance margins do not cover the step
   to extracted wires. On the second revision (fitted RC) the baseline and
   its reruns pass, and both clutha variants exceed the limit at one pin,
   `u_core.gen_descriptor[2].u_ram/A_ADDR[6]`, by 0.95 and 0.75 ps (0.5962
   and 0.5959 ns). That pin's net is driven by the same `sg13g2_o21ai_1` in
   every variant and carries no scan link, and the baseline passes it by
   0.25 ps, so the step is the routing around it. It is a new electrical
   violation against the baseline all the same. Listed in `signoff/pending`.
3. **The first revision misses its typical and fast functional setup bars
   and its functional hold bar after the scheduler mend.** Clutha ends at
   2.297 and 2.491 ns against bars of 2.330 and 2.510 ns (misses of 0.033
   and 0.019 ns), and the stitch without the reorder at 2.301 and 2.494 ns,
   on the path from the falling-edge `u_egress.frame_q` to the port
   `eg_frame`. About 28 ps of the typical miss is the port's required time,
   which follows the mean clock arrival of the egress registers and is
   earlier in clutha's clock tree, and about 15 ps is the scan link on
   `frame_q`'s `Q` net (12.4 fF against 8.4 fF in the baseline). Functional
   hold at the fast corner is 0.051 ns against a bar of 0.054 ns. No attempt
   was made on these in this run. Before the mend the same path missed the
   second revision's typical corner by 2 to 3 ps in two of three attempts
   (known issue 24). The second revision, with the fitted RC, meets every
   functional bar.
4. **The hold margin does not cover every link before routing.** It is
   0.06 ns, the largest error of the flop and latch links of the run at
   22f8daa. On three runs that did not set it, it covered every link into a
   lockup latch and most flop links, and a few long flop links exceeded it by
   up to 77 ps (user guide, "Setup file"). Links from scan-in ports, into
   scan-out ports and out of lockup latches were up to 0.51 ns optimistic in
   the view, which times their long legs on placement-estimated wires (run
   record "Link slack against sign-off on one database"). The full-size setups
   therefore leave port links to the hold repair after routing
   (`port_links after_route`), and links out of latches get no cell before
   routing. The hold repair after routing times every link on sign-off's
   extraction and closes what is left.
5. **Nothing checks that every synchroniser carries its dont-touch mark.**
   The flow takes dont-touch from `dont_touch` attributes in the RTL (run
   record "Dont-touch marks from the RTL"), and both packet buffer revisions
   have run the whole flow with those marks since the egress retire fix. A
   synchroniser written without the attribute is stitched, and the judge and
   the kept check still pass, as the renamed-drop test shows when its
   attribute is taken off. The header parser's figures still come from
   databases that the old name patterns marked.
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
9. **The second release is not finished.** In the release run from 33d8623
   every bar was met on the packet buffer and the header parser, and on the
   second revision all but functional setup at the slow corner, missed by
   0.103 ns after three well-founded attempts and a fourth. After the
   scheduler mend the second revision, laid out with the fitted wire RC,
   meets every bar, and the first revision misses its bars by 33 and 19 ps
   at the typical and fast corners and 3 ps in functional hold (known
   issue 3) and has a slew violation at SRAM pins in every run (known
   issue 2).
10. **The flow stops on any flop that the classifier leaves out** (FLW 955)
    and takes one `register` record only (FLW 941). The clock-tree hooks take
    the block's clocks from `FUNCTIONAL_CLOCKS`, `TEST_CLOCKS` and
    `CLOCKS_AFTER_TREE` in its flow configuration.
11. **The flush is zero-delay**, so it cannot see a hold race; shift timing
    rests on sign-off's shift mode.
12. **The equivalence check runs every register on one implicit clock**, checks
    clock wiring only by tracing each clock pin to its source and edge, models
    clock gates as AND gates and cuts latches and SRAMs.
13. **The tracer checks a lockup latch's clock by its tree root and parity,
    not by net.** The clock-tree builder clones the inverters in front of
    falling-edge flops, so after the tree a latch's gate and its launcher's
    clock pin can sit on two clones of one inverter. The tracer therefore
    accepts a gate below the launcher's test-clock mux with the launcher's
    parity, which a gate on another branch of the same tree would also pass.
14. **A scan cell without Liberty `test_cell` markings is taken to have an
    active-high scan enable.** Every kit scan cell has them.
15. **The distance grid closes channels narrower than one grid pitch** (about
    two rows), and a tree node whose sinks need both clock polarities earns no
    common-path credit in the reorder's prediction (24 such nodes at full size).
16. **The scan ports sit near two corners of the die** (`pins.tcl`), so every
    variant's scan wirelength includes long legs from the ports to the chains'
    ends.
17. **Planted fault F005 was shown equivalent only on the reduced block**, and
    the SDC faults are drawn from the shift-mode SDC alone, since a flow-SDC
    fault would need the whole reduced flow again in CI.
18. **The scan wirelength script's traced mode finds scan cells by their `SCD`
    pin name**, and its two fixes from the release run (links through a
    repair's fanout buffer, wire joined on a diode's pin) were checked on the
    release databases only, not by a test case of their own.
19. **The testbench catches 29 of the default 30 mutants and 19 of 20 in
    control logic, but 23 and 15 with `--seed 2`** (run record "Packet buffer:
    function checks at full size"), so its new checks are partly fitted to
    the default draw.
20. **The header parser's baseline misses shift hold on four links from
    scan-in ports** (-0.111 ns at the fast corner, -0.028 ns at the typical
    one, third freeze). The flow SDC defines `test_clk_class` on the divider's
    gate, so its mean arrival of `test_clk`, against which the scan ports are
    timed, covers the parse registers alone, while sign-off's shift SDC takes
    the mean over every register. The flow's repair therefore sees these links
    easier than sign-off does. It is the stock flow's result and is listed in
    `signoff/pending`. The shift-mode port skew and the output hold at
    `in_ready`, which the second freeze failed, pass since the test clock's
    branches are balanced, and the electrical check passes on all three runs
    since the hook after global route repairs setup after its passes.
21. **The flow's repair adds about 500 hold buffers to the full header
    parser** (508 after the tree and 19 at global route at 28 ns, 8,606 um2 in
    all, 1.5% of the cell area), mostly on paths into the divided clock's
    registers. The cause is OpenSTA's (run record "Header parser: hold repair
    on the divided clock"). With both corners loaded, a session keeps one
    source latency for a generated clock, the fast corner's early and the slow
    corner's late (0.642 and 1.550 ns at the divider's gate, against 0.642 and
    0.710 ns with the fast corner alone), so at the fast corner 203 hold
    endpoints miss against 29 one corner at a time, and a repair in a
    fast-only session needs 44 cells instead of 516. Explicit source latency
    and one scene per corner did not serve. The flow keeps the stock repair,
    and baseline and clutha variants share the cells.
22. **The shift SDCs' crossing from the test-control clock has no proof.**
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
23. **Domain names made unique by a suffix carry the mux instance name**
    (for example `clk_u_clock_mux_class.u_mux_rise`), so a drop that renames
    that instance renames the partition too.
24. **The packet buffer's second revision misses functional setup at one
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
    0.207 ns (-1.112 against -0.905 ns) on a write-pointer path. The stitch
    without the reorder meets every corner in the third attempt. Since the
    second revision's flow estimates wires with the fitted RC, clutha meets
    every corner there (known issue 1). The first revision's three attempts at its own timing are in the
    run record "Packet buffer: functional timing at every corner".
25. **The hold repair after routing has made full-size ECO rounds in the
    form that keeps the other nets on one block only, and its antenna repair
    has run once.** On the header parser its two cells on the links from
    `scan_in[8]` and `scan_in[10]` left those long nets over the antenna ratio
    (504.5 and 442.1 against 200, at the cells' inputs), which sign-off's
    antenna check fails and the baseline passes, because the stage reported
    antenna violations after its detailed route and did not repair them. The
    stage now repairs them with diodes and routes again, at most three times,
    as the route stage does. Its one run, the header parser's clutha stage
    again from the same routed database (the checkout of 09d4892 with
    `flow/shift_hold.tcl` of e080a9d), needed two repairs to reach 0, and
    sign-off's antenna, placement, routing, DRC (0 with the KLayout deck) and
    timing checks then pass, with functional timing unchanged, shift hold
    0.055 ns at the fast corner and cell area 558,913 um2 (+0.123%). The release
    run's clutha variant ran the stage with that repair, and passed sign-off's
    antenna, LVS and equivalence checks.
    That form of the stage also rerouted clock nets in every ECO round. The
    clock tree gives its nets a non-default rule with twice the default
    spacing, the route stage leaves their pin stubs at the default spacing,
    and the detailed router reads the stubs back at the rule's spacing, so on
    the reduced block it found 24 spacing markers at the clock buffers on the
    unchanged routing, moved the metal of the 10 clock nets and the one
    neighbour named in them, and wrote 10 more clock nets again. The stage now
    routes with those rules taken off the nets outside the ECO and gives back
    the wires that the router only re-encoded, and on the reduced block it
    changes no net but the two of the repaired link (run record "Reduced
    packet buffer: hold repair that keeps the other nets"). New wires are then
    checked against the clock nets at the default spacing only. The full-size
    runs above were made before this change, and an ECO round there cost a
    whole detailed route: 9 and 14 minutes on the header parser, where it
    closed four and two links. In its present form the stage made its first
    full-size round on the first revision after the scheduler mend: in each
    clutha variant one link was below its margin, and one cell closed it with
    no routing, antenna or check_drc violation, rerouting 4 and 0 nets outside
    the repair. The round took 27 and 23 minutes on a loaded machine, nearly
    all of it in the detailed router. On the second revision no link was
    below the margin.
26. **The header parser's functional hold at the fast corner moves with
    routing noise larger than the rerun band.** Before the release run the
    clutha variant ended at 0.0015 ns against the baseline's 0.022 ns (reruns
    spread 0.011 ns), on `u_classifier.u_stats.gen_slice[3].u_ram/A_ADDR[6]`.
    About 3 ps of that was the reorder's own (a nearer scan successor takes
    1.37 fF off the launcher's `Q` net) and 12 to 13 ps coupling between two of
    the path's functional nets that the detailed router laid side by side in
    one variant only (run record "Header parser: functional hold at an SRAM
    address pin"). In the release run clutha ends at 0.019 ns, inside the
    band, and `clutha_noreorder` at 0.009 ns, below it.
27. **The header parser's gate simulation fails from a random start** on the
    synthesised and the final netlist alike, in both the baseline and the
    clutha variant (sign-off's function group, release run): the testbench
    sees a result on the result port at 12.5 ns, as reset is released, from the
    second random start. The function group ran on this block for the first
    time in the release run, and the cause, in the block's RTL or its
    testbench, was not traced. The block is frozen, so a fix needs an unfreeze.
28. **The stream switch, a third test block at the top of the tool's range,
    is not built yet.** Its specification (doc/stream_switch.rst), the review
    of its plan (design review, "Review of the stream switch plan"), its RTL
    and its flow and sign-off configurations are in. The RTL is lint-clean and
    maps to 36,801 cells (3,527 in the reduced configuration). Both
    configurations have run through the flow's synthesis only, and pass the
    reset-domain check there (`scripts/reset_domain`, run record "Stream
    switch: reset-domain check before and after the link reset mend"), which
    accepts the counting paths of its specification's "Limits" (776 inputs on
    the full block) and runs outside CI. The core sides of its links are reset
    at clock edges, and the argument that a FIFO's core side never reads an
    entry from before a reset rests on the synchronisers' depths, with no
    margin in edges, not on a timed constraint. It has no committed testbench
    yet, so the review rows are covered only by that check (row 14, in part),
    no period search or baseline has run, and it is not in CI.
29. **The packet buffer's drain with ingress writing throughout is slower
    than the specification's 2.5 core cycles (10.75 ns) a word.** At the
    testbench periods it takes 10.81 to 11.48 ns a word over 1,333 phase
    settings (11.07 ns on average), because requests that issue before the
    queue status has caught up come back empty (up to three in one drain).
    The RTL of 8b3038c, which issued each request a cycle later,
    took 10.81 to 10.90 ns. The traffic test allows 11.29 ns (5% for "about")
    and passes at its four settings, but 43 of the 1,333 exceed that. These
    figures come from the rate case run once at each setting, outside CI.
30. **The reduced packet buffer's rate cases cannot show a request that
    issues a cycle late.** Its two queues leave one to drain, which never
    changes queue, so the RTL of 8b3038c drains it at 8.89 to
    8.98 ns a word, inside the 9.24 ns limit, against 7.78 to 7.83 ns with
    the mend. The full block's and the second revision's rate cases fail on
    that RTL.
