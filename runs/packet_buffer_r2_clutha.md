# Packet buffer second revision: clutha at version 2.0

The clutha variant and the clutha stitch without the reorder were built on
the second revision's frozen placement, from a clean checkout of 312563f
(engine and Tcl layer 2.0), with the first revision's setup file byte for
byte:

    VARIANTS="clutha clutha_noreorder" FULL_CORES=6 make full-packet_buffer_r2 JOBS=6

The run began by rebuilding the shared placement, because the baseline run had
been given another `JOBS` and that setting was still part of every stage key
(fixed in 364a7d4). The rebuilt `3_place.odb` has the same SHA-256 as the
database that the baseline branched from (`4e37d88d…`), so the variants sit on
the baseline's placement. The two variants ran from 06:59 to 08:18 on 3 cores
each, while the header parser's period search shared the machine.

## Stitch, reorder and hold cells

The stitch found the renamed domain with no change to the setup:

| partition | flops |
|---|---|
| `clk_core_rise` | 2,543 |
| `clk_ing_fall` | 1 |
| `clk_ing_rise` | 2,407 |
| `clk_tx_fall` | 5 |
| `clk_tx_rise` | 1,126 |

F = 6,082 and N = 16 give 14 chains of 380 flops and 2 of 381, against the
bar of 382. Four lockup latches sit at the four crossings of chains 2 and 10.
The reorder changed 337 links, moved 2 flops between chains and cut the
estimated scan wire from 118,000 to 117,700 um, with 44 critical launchers.
The hold-cell step timed 6,102 links, found 2 below the 0.06 ns margin and
closed both (an `sg13g2_dlygate4sd1_1` before `scan_out[3]` and an
`sg13g2_buf_1` after `scan_in[14]`, 21.8 um2).

## Figures

| figure | stock (baseline) | clutha | clutha_noreorder |
|---|---|---|---|
| longest chain (bar 382) | 402 | 381 | 381 |
| trace and SCANDEF | no SCANDEF of the engine's | pass | pass |
| flush (16 chains) | 3 chains lose a bit | pass | pass |
| functional setup, slow corner (ns; bar -0.905) | -0.716 | -0.676 | -1.099 |
| functional setup, typical corner (ns; bar 2.3569) | 2.3614 | 2.3539 | 2.3569 |
| functional setup, fast corner (ns; bar 2.5264) | 2.5316 | 2.5269 | 2.5280 |
| functional hold, fast corner (ns) | 0.049 | 0.048 | 0.048 |
| shift setup, all corners (ns) | 3.290 | 0.000 | 0.000 |
| shift hold, fast corner (ns) | 0.049 | 0.046 | 0.048 |
| hold cells on chain links | 7, 114.3 um2 (repair) | 9, 136.1 um2 (7 repair, 2 engine) | 7, 114.3 um2 (repair) |
| scan wirelength, routed (um) | 211,838 | 111,705 | 111,922 |
| standard-cell area (um2) | 798,412 | 798,683 (+0.034%) | 798,563 (+0.019%) |
| router and KLayout DRC violations | 0 and 0 | 0 and 0 | not signed off |
| equivalence, undriven inputs, kept flops | pass | pass | pass |

The bars are the baseline's figures less the rerun noise of the run record
"Packet buffer second revision: baseline and rerun noise". Shift setup is
0.000 ns at the lockup latches, which borrow time, as on the first revision.

The clutha variant meets the slow and fast corners and misses the typical
corner by 3 ps: 2.3539 ns against a bar of 2.3569 ns. Its worst typical path is
the baseline's own, from the falling-edge `u_transmit.frame_q` to the output
port `tx_frame`, 7.6 ps slower than in the baseline. This is the path that the
first revision's first attempt at functional timing lost 21 ps on, and the
critical launchers, which the engine takes from the slow and fast corners
alone, did not remove the loss at the typical corner. The variant without the
reorder meets the typical corner at the bar itself and misses the slow corner
by 0.194 ns, on a path from
`u_request_fifo.storage[0][0]` into `u_core.write_pointer[42]`, the register
that limits the baseline too.

The clutha variant has two more hold cells on chain links than the baseline.
The seven cells that the flow's repair puts on links are the same count and
area in all three variants.

The clutha variant passed every other check of sign-off's timing, layout,
decks and logic groups, power 28.39 mW and IR drop 0.068% among them. Its
KLayout DRC took 74 minutes on the shared machine.

## Not run

The bench groups of sign-off were not run on these databases.

## Second and third attempts at the typical corner

Both attempts changed the engine only, and each was built from a clean
checkout with `make full-packet_buffer_r2 VARIANTS="clutha clutha_noreorder"`
into an empty build folder. The shared placement came out with the same
SHA-256 as the frozen one (`4e37d88d…`) both times, so the frozen baseline and
its bars stand.

The second attempt (eaaf5b1) costs a critical launcher's link from the
receiver's scan data pin to a tree over the launcher's `Q` pin. The stitch now
measured the link from `u_transmit.frame_q` to `port_frame_queue[2]` as
18.8 um of added wire instead of 4.3 um, close to what the routed net carried,
but kept the order: the junction from the previous segment entered the
transmit segment at `frame_q`, its most critical launcher, which could then no
longer end the segment. Sign-off's timing group on the clutha variant read
2.3545 ns at the typical corner (2.4 ps short of the bar) and -1.0249 ns at the
slow corner (0.120 ns below its bar). The run was stopped while the variant
without the reorder was routing, to free the machine for the third attempt.

The third attempt (6ee506c) makes the junction enter such a segment away from
its most critical launcher, so that `frame_q` ends its segment and drives the
lockup latch beside it (3.7 um of added wire in the stitch report).

| figure (bar) | clutha, first attempt (312563f) | clutha, second (eaaf5b1) | clutha, third (6ee506c) | `clutha_noreorder`, third |
|---|---|---|---|---|
| functional setup, slow (ns; -0.905) | -0.676 | -1.025 | -1.112 | -0.842 |
| functional setup, typical (ns; 2.3569) | 2.3539 | 2.3545 | 2.3581 | 2.3634 |
| functional setup, fast (ns; 2.5264) | 2.5269 | 2.528 | 2.5300 | 2.5328 |
| functional hold (ns) | 0.048 | 0.048 | 0.048 | 0.048 |
| shift mode | clean | clean | clean | clean |
| longest chain (bar 382) | 381 | not judged | 381 | 381 |
| hold cells on chain links | 9, 136.1 um2 | not counted | 9, 136.1 um2 (2 engine) | 7, 114.3 um2 |
| scan wirelength, routed (um) | 111,705 | not judged | 111,567 | 112,079 |

The third attempt meets the typical and fast corners, and the clutha variant
now misses the slow corner by 0.207 ns, on the path from
`u_request_fifo.storage[0][0]` into `u_core.write_pointer[42]` that limits the
baseline too. That path runs through a dozen of the repair's `sg13g2_buf_1`
fanout buffers and carries no scan link; between the three clutha netlists,
which differ only in their scan links, it moved from -0.676 to -1.112 ns, while
the band from three runs of the baseline is 0.189 ns (known issue 3). The
stitch without the reorder meets every functional bar in this attempt. Judge,
trace, flush, equivalence, undriven inputs and the kept-flops check pass on
both variants of the third attempt.

Sign-off of the third attempt's clutha variant, in full but for the bench
groups, passes placement, macros, grid, routing, antenna, power (28.39 mW), IR
(0.068%), DRC (router and KLayout deck, 0), LVS, size, both equivalence
checks, structure, crossings, corners, parasitics, clocks, electrical, SDC,
constrained and exceptions, with cell area 798,686 um2 (+0.034%), and leaves
slack open at the slow corner. The stitch without the reorder was signed off
for timing and placement.

## What moves the slow corner's worst path

The slow-corner worst path of every netlist was timed again in OpenROAD as
sign-off times it (slow Liberty, `func.sdc`, propagated clocks, sign-off's
slow SPEF), which reproduced sign-off's slacks to 0.1 ps. The databases were
the frozen baseline and its reruns (246b975) and the clutha and
`clutha_noreorder` variants of the three attempts (c1, c2, c3; "n" is the
stitch without the reorder). The -1.112 ns path of c3 starts at
`u_request_fifo.storage[0][0]` on the transmit clock and crosses into the core
clock under the flow SDC's `set_max_delay 15 -ignore_clock_latency`, so clock
latency plays no part in it. The baseline's own worst path, from
`u_ingress_fifo.read_bin[0]`, shares its last 13 stages.

| | stock | r1 | r2 | c1 | c1n | c2 | c3 | c3n |
|---|---|---|---|---|---|---|---|---|
| slack (ns) | -0.621 | -0.770 | -0.571 | -0.676 | -1.099 | -1.025 | -1.112 | -0.842 |
| `read_bin` path slack (ns) | -0.716 | -0.905 | -0.827 | -0.402 | -0.464 | -0.672 | -0.843 | -0.709 |
| 10 buffer stages (ns) | 4.876 | 4.824 | 4.867 | 4.822 | 4.824 | 4.822 | 4.773 | 4.749 |
| 24 gate stages (ns) | 11.912 | 12.109 | 11.861 | 12.007 | 12.439 | 12.367 | 12.502 | 12.273 |
| routed length against HPWL (um) | 5620/5142 | 5613/5139 | 5617/5139 | 5588/5142 | 5599/5142 | 5619/5142 | 5611/5142 | 5604/5142 |
| slack with the coupling to scan-only nets removed (ns) | | | | -0.470 | -0.628 | -0.937 | -1.098 | -0.785 |

The path's 34 cells, their sizes and places are the same in all eight
netlists. Its buffers come from the shared placement's repair, the later
resizes are the same in every variant, and no lockup latch or hold cell lies
within 30 um of it. On placement estimates the path has +0.57 ns in the
baseline and +0.56 ns in every clutha netlist at every stage, so no repair
treats it differently. Every net keeps its HPWL and routes within 1.087 to
1.093 times it, and global routing has no overflow. What differs is the
coupling that extraction finds on the path's long nets from weak drivers,
which follows the wires that the detailed router lays on the next track (for
example `_07233_` from 0.079 to 0.106 SPEF units beside the output net
`tx_data[116]` in c2, c3 and c3n).

The scan wires account for part of that coupling. The clutha stitch's legs
from the scan-in ports run across the core in the path's band, about 1.6k um
of scan-only wire there against 0.2k um in the baseline. Removing every
coupling entry to a scan-only net from the SPEF and timing again gains
0.471 ns in c1n and 0.207 ns in c1, but only 0.087, 0.057 and 0.015 ns in c2,
c3n and c3. The third attempt, with the least scan coupling, is the worst, and
would still miss the bar at -1.098 ns without any. The reruns, which carry no
scan-only coupling on the path, spread by 0.2 ns on it as well. The move is
therefore the detailed router's placement of functional neighbours beside
nets that the repair left on `sg13g2_buf_1` and weak gates, not the scan
wires, and the miss stays listed (known issues 3 and 24). Whether the scan
legs push functional nets onto the path's tracks was not measured, since it
would need the block routed again without them.

## Fourth attempt: port links left to the hold repair after routing

The clutha variant and the stitch without the reorder were built again from a
clean checkout of 12353b7 on the frozen placement (same SHA-256, `4e37d88d`),
with the links view reading the SDC after the wires, the setup's
`port_links after_route`, and the hold repair after routing:

    make full-packet_buffer_r2 VARIANTS="clutha clutha_noreorder" FULL_CORES=6

The hold-cell step found three links below the 0.06 ns margin, all from
scan-in ports (`scan_in[14]` at -0.096 ns, `scan_in[5]` at -0.023 ns,
`scan_in[13]` at 0.025 ns at the fast corner), and left them with the reason
`port_link_after_route`, so the engine added no cell. The flow's repair put
its usual seven cells on links from scan-in ports, and the hold repair after
routing timed all 6,102 links on sign-off's extraction and found none below
0.02 ns (worst 0.0457 ns at the fast corner), so it left the routed database
unchanged in both variants. That stage ran from the checkout's script, which
passed the setup's `port_links after_route` on to the engine; the fix in
09d4892 changes nothing where no link is below the margin.

| figure (bar) | clutha | `clutha_noreorder` | baseline |
|---|---|---|---|
| functional setup, slow (ns; -0.905) | -1.008 | -0.842 | -0.716 |
| functional setup, typical (ns; 2.3569) | 2.3596 | 2.3634 | 2.3614 |
| functional setup, fast (ns; 2.5264) | 2.5312 | 2.5328 | 2.5316 |
| functional hold, fast (ns) | 0.048 | 0.048 | 0.049 |
| shift hold, fast (ns) | 0.048 | 0.048 | 0.049 |
| longest chain (bar 382) | 381 | 381 | 402 |
| hold cells on chain links | 7, 114.3 um2, all the flow's repair | 7, 114.3 um2 | 7, 114.3 um2 |

The clutha figures come from sign-off's timing facts (`sta.tsv`) of its
clutha run, read before its decks had finished, and the others from its
reports. The slow corner misses the bar by 0.103 ns, on the same path from
`u_request_fifo.storage[0][0]` to `u_core.write_pointer[42]` as in the
third attempt, where the difference lies in the coupling that extraction
finds on that path (previous section). The judge, trace, flush, equivalence,
undriven, kept and exceptions checks pass on both variants. This is a fourth
sample of the same miss and does not count as an attempt of its own, since no
change in it was aimed at that path.
