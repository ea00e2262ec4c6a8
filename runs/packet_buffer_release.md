# Packet buffer release 1.0

The release run is `make full BLOCK=packet_buffer` from a clean checkout of
f63f6a8, with an empty build folder, on 15 cores. It rebuilt the shared
placement and took the baseline, the clutha variant and the clutha stitch
without the reorder (`clutha_noreorder`) side by side from it, then judged all
three and signed off the baseline and the clutha variant with the timing,
layout, decks and logic groups and `clutha_noreorder` with timing and
placement. It took 1 h 32 min. Rerun noise was not measured again: the band is
the one frozen with the block (run record "Packet buffer rerun noise").

The baseline reproduced its frozen figures to the picosecond (-0.283, 2.346 and
2.519 ns of functional setup, 778,960 um2 of cell area, 205,490 um of scan
wire), so the freeze stands although this session changed flow scripts that the
baseline runs.

`make full` ended with status 2, because the judge's scan wirelength check
failed on `clutha_noreorder`. The flow's repair there had put a fanout buffer
between a launcher and its scan pin, and a scan-out link's net reached its
buffer only through an antenna diode's pin:

    scan_wirelength: ERROR link to u_request_fifo.read_bin\[1\]$_DFFE_PN0P_/SCD in chain0_seg2 is driven by fanout10656/X, the SCANDEF has u_request_fifo.read_bin\[0\]$_DFFE_PN0P_/Q
    scan_wirelength: ERROR net net5447: scan_out_0__buffer/A is not connected to u_egress.port_data\[2\]$_DFFE_PN0P_/Q by the routed wire

Sign-off's routing check passed on that database. The script now follows a link
back through a buffer that also feeds functional sinks, counting only the
branch to the scan pin, and joins wire pieces on a diode's pin (586e76f,
103b714). A first rerun of the judge then took the header parser's setup file,
because the judge found the setup by a name pattern over every test block; it
now reads the variant's flow variables (1eb4fdc). All three judges were rerun
on the release databases with the scripts of 1eb4fdc. The clutha and stock
scan wirelength figures did not change.

## Figures

| figure | stock | clutha | clutha_noreorder |
|---|---|---|---|
| functional setup, slow / typical / fast (ns) | -0.283 / 2.346 / 2.519 | -0.383 / 2.348 / 2.521 | -0.365 / 2.356 / 2.525 |
| functional hold, fast (ns) | 0.046 | 0.050 | 0.050 |
| shift setup, slow / typical / fast (ns) | 3.393 / 3.555 / 3.666 | 0.000 at every corner, where the lockup latches borrow | 0.000, the same |
| shift hold, slow / typical / fast (ns) | 0.204 / 0.110 / 0.056 | 0.207 / 0.110 / 0.049 | 0.206 / 0.110 / 0.055 |
| hold cells on chain links | 6, from the repair | 1 from the engine, 2 from the repair | 2, from the repair |
| their area (um2) | 98.0 | 40.0 | 32.7 |
| cell area (um2) | 778,960 | 779,087 (+0.016%) | 779,045 |
| scan wirelength, routed, per link (um) | 205,490 | 108,860 | 109,404 |
| scan-enable tree (um) | 111,586 | 109,931 | 109,858 |
| longest chain (bound 372) | 399 | 371 | 371 |
| trace against the SCANDEF | no SCANDEF of the engine's | pass | pass |
| flush | 3 of 16 chains lose a bit | pass | pass |
| DRC (router and KLayout deck) | 0 | 0 | not run |

The clutha variant meets every first-release bar: see the run record
"Packet buffer: functional timing at every corner" for the functional bar,
which attempt 3 meets at all three corners. Its judge passed all seven checks
(trace, chain judge, flush, equivalence with the pre-stitch netlist, undriven
inputs, scan wirelength, and the dont-touch and register flops kept). Both
signed-off variants passed 20 checks of the timing, layout, decks and logic
groups, with slack (the slow corner's functional setup) and electrical (SRAM
pins at the slow corner) open and listed as pending, as in every earlier run.
Power is 28.33 mW (stock 28.35 mW) and IR drop 0.073%. The function group,
run afterwards on both final databases with the testbench of 21baaca, passed
design, bench, coverage, gate simulation (from the synthesised and the final
netlist) and mutants. The project group's lock, rebuilt, levels, goals and
faults checks had nothing to judge.

## Stitch, reorder and hold cells

The stitch marked 53 critical launchers (32 at each corner, less the overlap)
and charged them 436 um of added wire. It put `frame_q` at the end of its
falling-edge segment, whose latch now loads its net with 5.92 fF against the
baseline's 7.94 fF. The reorder reconnected 336 links, took the estimated scan
wire from 115,975 to 115,174 um and its predicted hold cells from 3 to 1, with
the test clock's uncertainty (0.150 ns setup at slow, 0.050 ns hold at fast)
taken from the timing view. The hold-cell step timed 5,955 links, put one
`sg13g2_buf_1` on the scan-in link of chain 6 and left no hold path.

## What the reorder buys

`clutha_noreorder` has the same stitch and leaves shift hold to the flow's
repair. On this block the test clock's tree leaves hold slack on almost every
link, so the reorder mostly shortens wire:

| | clutha | clutha_noreorder |
|---|---|---|
| hold cells on chain links | 3 (40.0 um2) | 2 (32.7 um2) |
| scan wirelength (um) | 108,860 | 109,404 |
| shift hold, fast (ns) | 0.049 | 0.055 |

The reorder saves 544 um of scan wire (0.5%) and buys no hold cell here: the
repair in `clutha_noreorder` added two, the engine and the repair in the clutha
variant three. Both stay far below the baseline's six.

## Predicted and signed-off link hold slack

`scripts/hold_compare/hold_compare.sh --block packet_buffer` compared every
link's hold slack at the hold-cell step with its signed-off shift hold slack
at the fast corner. The margin of 0.06 ns was derived from the run at 22f8daa,
so this run is the first that did not set it:

| links | count | mean error | standard deviation | worst optimism |
|---|---|---|---|---|
| flop to flop | 5,915 | +1.9 ps | 4.9 ps | +73.3 ps |
| into lockup latches | 4 | +4.4 ps | 5.0 ps | +11.6 ps |
| from scan-in ports | 14 | +172.5 ps | 135.4 ps | +433.7 ps |
| into scan-out ports | 16 | +122.0 ps | 93.8 ps | +254.1 ps |
| out of lockup latches | 4 | +97.9 ps | 100.0 ps | +230.3 ps |

Error is the predicted less the signed-off slack. One flop link
(`u_egress.port_data[122]` to `port_data[96]`) was 73.3 ps optimistic, more
than the margin, as the review of the hold margin predicted. One link signed off
below 0.06 ns and none below zero. The margin was not changed after the run,
since the setup is an input of the flow's stages; by the user guide's rule this
run alone would give 0.08 ns.
