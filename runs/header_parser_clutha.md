# Header parser: clutha at version 2.0

## Third freeze

After the third freeze (run record "Header parser: baseline and rerun noise",
third freeze, 12353b7), the clutha variant and the clutha stitch without the
reorder were built from a clean checkout of 09d4892 on the frozen placement,
with the links view reading the SDC after the wires, the setup's 0.06 ns
margin and `port_links after_route`, and the hold repair after routing:

    make full-header_parser VARIANTS="clutha clutha_noreorder"

A first build of the pair at 12353b7 ran its hold repair after routing with
the setup's `port_links after_route` passed on to the engine, which therefore
planned no cell for the two failing links from scan-in ports of
`clutha_noreorder` (-0.084 ns at the fast corner). That was fixed in 09d4892,
and the build continued from a copy of the first one's stages up to routing,
whose keys were the same. The stage keys of that checkout named the engine by
the target of the build link, so the new build's engine folder was a link to
the first build's, whose binary is byte-identical to the one that the new
checkout builds (fixed in 5864581). The clutha variant's detailed route was
stopped by mistake once and run again.

The hold-cell step timed 3,794 links, found two below the margin, both from
scan-in ports, and left them to the repair after routing, so the engine added
no cell before routing (the second freeze's run added 32 at a margin of
0.10 ns). The reorder reconnected 1,660 links and moved 6 flops between
chains. The hold repair after routing then found four links below 0.02 ns in
the clutha variant (worst -0.110 ns at the fast corner, into
`u_record_fifo.slots[1][102]`) and two in `clutha_noreorder` (-0.084 ns),
closed them with one cell each in one round of 9 and 14 minutes, and traced
the chains again. After it the worst link had 0.051 and 0.033 ns at the fast
corner.

| figure | baseline | clutha | `clutha_noreorder` |
|---|---|---|---|
| trace, judge, flush, equivalence, undriven, kept, exceptions | judge fails balance, flush fails chains 3 and 7 | pass | pass |
| longest chain (bar 316) | 339 | 315 | 315 |
| functional setup, slow / typical / fast (ns; bars 1.5861, 4.4724, 4.8291) | 1.7619 / 4.5199 / 4.8582 | 1.8439 / 4.9165 / 5.1328 | 1.6603 / 4.9134 / 5.1293 |
| functional hold, fast (ns) | 0.022 | 0.0015 | 0.016 |
| shift setup and hold, worst of three corners (ns) | hold -0.111 at four scan-in links | setup 0.000 at the lockup latches, hold 0.051 | setup 0.000, hold 0.033 |
| hold cells on chain links | 29, 473.6 um2, all the flow's repair | 27, 430.0 um2 (23 the flow's repair, 4 the repair after routing) | 28, 453.6 um2 (26 and 2) |
| scan wirelength, routed (um) | 115,992 | 74,126 | 74,023 |
| standard-cell area (um2) | 558,229 | 558,891 (+0.119%) | 559,853 |
| DRC, router and KLayout deck | 0 | 0 | not run |
| sign-off's antenna check | pass | fails on 2 nets | not run |

Sign-off ran in full but for the bench groups on clutha and for timing and
placement on the other. The clutha variant passes every check but antenna: the
two cells that the hold repair after routing put on the links from
`scan_in[8]` and `scan_in[10]` left those long nets over the antenna ratio
(504.5 and 442.1 against 200, at the new cells' inputs). The stage's own
check after its detailed route had printed two antenna violations in each
round and did not repair them.

The stage was changed to repair antennas with diodes and route again, at most
three times (e080a9d), and run once more on the clutha variant's routed
database, in the same checkout of 09d4892 with that one file updated. It added
the same four cells, then needed two antenna repairs (2, 1 and 0 violations),
and its round took 18 minutes. Sign-off's antenna, placement, routing, DRC
(0, KLayout deck) and timing checks then pass, with cell area 558,913 um2
(+0.123%): functional setup and hold are unchanged to the picosecond (hold
0.0015 ns at the fast corner, so the SRAM pin's figure is not the antenna
repair's), and shift hold is 0.055 ns at the fast corner. LVS, equivalence and
the other checks were not run again on that database.

The engine took 0.58 s to stitch, 0.82 s to reorder and 0.57 s to plan hold
cells, each rerun from its views on the loaded machine, with the same change
lists. The clutha figures come from sign-off's timing facts (`sta.tsv`),
and the worst functional hold of both clutha variants is on an SRAM address
pin (`u_classifier.u_stats.gen_slice[3].u_ram/A_ADDR[6]`), where the baseline
has 0.022 ns. Whether the hold repair's incremental detailed route, which
also reroutes some clock nets, moved it was not traced.

The hook after global route checks setup once more after its electrical
passes, and in both clutha variants the stage's estimate gave -20.2 ns there,
on four links out of the lockup latches (for example into the scan pin of
`u_record_fifo.slots[1][150]`), a whole test-clock period short, where sign-off
finds the chains' shift setup met. The setup repair therefore ran in both
clutha variants, resized and buffered a few cells on those links and left the
figure as it was.

## Second freeze

After the block was frozen again (run record "Header parser: baseline and
rerun noise", second freeze, commit c6edaee), the clutha variant and the clutha
stitch without the reorder were built in the baseline's folder, with that
checkout updated to c6edaee (engine and Tcl layer 2.0 with the pin-aware
critical cost and the junction rule):

    make full-header_parser VARIANTS="clutha clutha_noreorder"

Every shared stage was up to date, so both branched from the frozen placement.
They ran side by side from 18:06 to 19:07, and sign-off ran in full but for
the bench groups on clutha and for timing and placement on the other.

| figure | baseline | clutha | `clutha_noreorder` |
|---|---|---|---|
| trace, judge, flush, equivalence, undriven, kept | judge fails balance, flush fails chains 3 and 7 | pass | pass |
| longest chain (bar 316) | 339 | 315 | 315 |
| functional setup, slow (ns; bar 0.2500) | 1.6045 | 1.2013 | 1.5652 |
| functional setup, typical (ns; bar 4.5575) | 4.5864 | 4.9038 | 4.9146 |
| functional setup, fast (ns; bar 4.8858) | 4.9011 | 5.1235 | 5.1313 |
| functional hold, slow / typical / fast (ns) | 0.166 / 0.078 / 0.031 | 0.165 / 0.077 / 0.026 | 0.139 / 0.051 / 0.006 |
| shift setup (ns) | 2.469 | 0.000 | 0.000 |
| shift hold on chain links | no violation | no violation | no violation |
| shift-mode output hold, slow (ns) | -0.351 at `in_ready` | -0.075 at `scan_out[8]` | -0.288 at `scan_out[8]` |
| shift-mode port skew of `test_clk`, slow (ns; limit 0.6) | 0.764 | 0.581 | 0.580 |
| electrical check | pass | pass | pass |
| hold cells on chain links | 47, 767.5 um2 | 63, 814.6 um2 (32 engine, 31 repair) | 35, 571.5 um2 |
| scan wirelength, routed (um) | 115,866 | 74,104 | 74,422 |
| standard-cell area (um2) | 556,767 | 558,743 (+0.355%) | 558,694 (+0.346%) |
| DRC violations | 0 | 0 | not signed off |

The clutha variant meets every functional setup bar, the balance bar, area,
DRC, electrical and scan wirelength (36% below the stock stitcher's), and
passes trace, judge, flush, equivalence and the kept-flops check. Shift mode
is not clean: the output hold at `scan_out[8]` misses by 0.075 ns at the slow
corner. That chain ends at `u_record_fifo.slots[1][25]`, a parse-clock
register that the test clock reaches at 1.876 ns against the mean of 2.458 ns
that the port is timed against, the mechanism that fails the baseline's
`in_ready` (known issue 20). The engine's view timed that link at 0.087 ns at
the fast corner, inside its 0.10 ns margin, and put one `sg13g2_buf_1` on it.
Sign-off found -0.017 ns at the fast corner and -0.075 ns at the slow one, so
the view was optimistic by more than 0.1 ns on this link into a scan-out port,
the kind of link whose errors known issue 4 lists. The baseline's `in_ready`
passes in both clutha variants.

Hold cells on chain links, traced as in the section below: the baseline's 47
all sit on links from scan-in ports. Of clutha's 63, 40 sit on links from
scan-in ports (31 from the repair, 9 from the engine), one of the engine's on
the link into `scan_out[8]`, and 22 of the engine's on links between flops
that its view timed inside the setup's 0.10 ns hold margin. The stitch without the reorder has 35, all on links from scan-in
ports, and still meets shift hold on every link between flops, so on this
block the reorder and its margin add cells rather than save them.

## First freeze

The clutha variant and the clutha stitch without the reorder were built on the
header parser's frozen placement at 28 ns, after the freeze commit 58d66b7, in
the baseline's folder and from the same clean checkout (aac98df, engine and
Tcl layer 2.0, the same code as the freeze commit), with the search's make
variables so that every shared stage was up to date:

    MAKEFLAGS=" -- BLOCK=header_parser PERIODS=28\ 30\ 32\ 34 SEARCH_STAGE=final SEARCH_VARIABLE=PARSE_PERIOD" \
      RUN_BLOCK_WORK=build/header_parser-search/PARSE_PERIOD-28 \
      RUN_BLOCK_CONFIG=build/header_parser-search/PARSE_PERIOD-28/header_parser.mk \
      NUM_CORES=7 bash flow/run_block.sh header_parser clutha

Both branched from the baseline's placed database (SHA-256 `af1e99df…`) and
ran side by side from 14:14 to 15:05. The judge, the hold-cell count and
sign-off ran from the freeze commit's configuration (`flow/judge_block.sh`,
`flow/link_hold_cells.tcl`, `signoff run signoff/header_parser.toml`, in full
but for the bench groups for clutha, timing and placement for the stitch
without the reorder).

### Stitch, reorder and hold cells

| partition | flops |
|---|---|
| `clk_u_clock_mux_class.u_mux_rise` | 2,262 |
| `clk_u_clock_mux_class.u_mux_fall` | 161 |
| `clk_u_clock_mux_parse.u_mux_rise` | 1,355 |
| `clk_u_clock_mux_parse.u_mux_fall` | 1 |

The two domains are keyed on their test-clock muxes, and the settings' clock
gates and the divider's gate sit inside them. F = 3,779 and N = 12 give
chains of 315 and 314 flops against the bar of 316, with three lockup latches.
The reorder changed 2,053 links, moved 4 flops between chains, took the
estimated scan wire from 73,317 to 73,943 um, with 66 critical launchers, and
cut its predicted hold cells from 565 to 386. The hold-cell step then timed
3,794 links in OpenSTA, found 25 below the 0.10 ns margin and closed them with
26 cells (239.5 um2).

### Figures

| figure | stock (baseline) | clutha | clutha_noreorder |
|---|---|---|---|
| longest chain (bar 316) | 339 | 315 | 315 |
| trace and SCANDEF | no SCANDEF of the engine's | pass | pass |
| flush (12 chains) | position check fails on chains 3 and 7 | pass | pass |
| functional setup, slow corner (ns; bar 0.3853) | 1.4394 | 1.5737 | -1.3262 |
| functional setup, typical corner (ns; bar 4.5121) | 4.5677 | 4.8246 | 4.8246 |
| functional setup, fast corner (ns; bar 4.8416) | 4.8889 | 5.0655 | 5.0655 |
| functional hold, slow / typical / fast (ns) | 0.129 / 0.054 / 0.015 | 0.130 / 0.051 / 0.003 | 0.167 / 0.071 / 0.011 |
| shift setup, all corners (ns) | 1.834 | 0.000 | 0.000 |
| shift hold on chain links, slow corner | no violation | no violation | -0.684 ns, 3 links |
| shift-mode output hold at `in_ready`, slow (ns) | -0.331 | -0.360 | -0.520 |
| hold cells on chain links | 48, 783.8 um2 (repair) | 63, 843.7 um2 (26 engine, 37 repair) | 44, 718.5 um2 (repair) |
| scan wirelength, routed (um) | 115,480 | 75,118 | 74,170 |
| standard-cell area (um2) | 558,048 | 559,263 (+0.218%) | 560,484 (+0.437%) |
| router and KLayout DRC violations | 0 and 0 | 0 and 0 | not signed off |
| equivalence with the pre-stitch netlist, undriven inputs | pass | pass | pass |
| dont-touch and register flops kept | fails: the repair swapped `A` and `B` of `_37774_` | fails, the same swap | fails, the same swap |

The bars are the baseline's figures less the rerun spread of the run record
"Header parser: baseline and rerun noise". Shift setup is 0.000 ns at the
lockup latches, which borrow time, as on the packet buffer.

The clutha variant meets every functional setup bar, 0.134, 0.257 and 0.177 ns
above the baseline itself, the balance bar, DRC, area and scan wirelength
(35% below the stock stitcher's). Every chain link meets shift hold at every
corner. Shift mode is not clean, because the output hold at `in_ready` fails
as it does on the baseline (known issue 20). It needs more hold cells on chain
links than the baseline, 63 against 48: after the engine's 26, the flow's own
repair added 37 on clutha's links. Why the repair still found those links
short after the engine had closed every link that its OpenSTA view showed
below the margin was not traced; the repair works in the flow's two-corner
session, whose generated-clock latencies also give the extra hold buffers of
known issue 21. The reorder matters: without it the slow corner ends 1.71 ns
below its bar, on a path from the record FIFO to a rule-hit counter, and three links between falling-edge result
registers miss shift hold by up to 0.684 ns.

Sign-off of the clutha variant passes size, structure, placement, antenna,
grid, crossings, equivalence with the synthesised netlist and with the RTL,
routing, macros, parasitics, corners, LVS, DRC, power (6.93 mW), IR (0.041%),
SDC, constrained and exceptions, and leaves slack, clocks and electrical open
on the baseline's own failures, all in `signoff/pending` (verdict PARTIAL,
because the bench groups were left out). The electrical check on clutha has 10
slews and 3 loads over at the slow corner, against the baseline's 27 and 8.

### Where the link hold cells sit

The hold cells on chain links of the three final databases above were traced
afterwards, each from its output forward through buffers and delay cells to a
scan data pin and back to the pin that launches the link (OpenROAD's Python
API on `6_final.odb`, at checkout bcc66d1):

| variant | on links from a scan-in port | on links between flops | cells per scan-in link |
|---|---|---|---|
| stock baseline | 46, repair | 2, repair | 5 or 6 on each of 8 chains |
| clutha | 39 (36 repair, 3 engine) | 24 (23 engine, 1 repair) | 4 to 6 on each of 7 chains |
| `clutha_noreorder` | 42, repair | 2, repair | 5 to 7 on each of 7 chains |

So the flow's repair puts almost all of its cells on the links from the scan-in
ports, in every variant and about equally, as strings of `sg13g2_dlygate4sd3_1`
in front of the first flop of each chain whose first flop is a class-domain
register. The engine's view timed the same link at -0.031 ns (`scan_in[5]` to
`u_classifier.u_stats.selected_bytes[18]`) and gave it one cell, and the
repair then added five. These links start at a port that the flow SDC times
against the test clock's mean arrival, and they end on the divided clock, whose
latency the flow's two-corner session mixes across corners (known issue 21).
The 23 cells that the engine adds between flops are mostly `sg13g2_buf_1` on
links that its view timed between 0.070 and 0.100 ns, inside the setup's hold
margin of 0.10 ns, so the clutha variant's excess over the baseline comes from
that margin and not from the reorder's order.
