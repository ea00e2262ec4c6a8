# Reduced packet buffer: link hold slack from prediction to sign-off

The hold margin in the setup (`hold_margin`) is meant to cover one step only:
from the links view, which OpenSTA times with placement parasitics after the
reorder, to the routed and extracted block that sign-off times. This run
measures that step on every chain link of the reduced packet buffer, together
with the reorder's own prediction. It is the run that row 10 of the design
review table names.
The user guide gives both timings under Reorder and Hold cells.

## Run

The clutha variant was rebuilt first, because the engine had changed since the
last build, with `NUM_CORES=4 bash flow/run_block.sh packet_buffer_reduced
clutha` (about 8 minutes, every stage from synthesis on). Sign-off then timed
the final database in shift mode:

    signoff run signoff/packet_buffer_reduced.toml -D variant=clutha -D stitcher=clutha \
        --only timing --out build/calibrate/signoff -j 4

Sign-off can time each link, so no session of our own was needed for it. Its
facts file (`timing/shift/fast_1p32V_m40C/sta.tsv`) holds the worst hold slack
at every endpoint with its startpoint. Every link ends at its own endpoint, and
the table uses that slack only where the startpoint is the link's launcher.
The table comes from `scripts/link_slack_table.py`:

    python3 scripts/link_slack_table.py \
        --results build/packet_buffer_reduced/results/ihp-sg13g2/packet_buffer_reduced/clutha \
        --signoff build/calibrate/signoff --setup tests/cases/packet_buffer/flow/clutha_reduced.setup \
        --out build/calibrate/table --engine build/engine/clutha

It recomputes the predicted hold slack of each flop-to-flop link from the
reorder's timing view with the formula of the user guide. It also runs
`clutha reorder` (from `--engine` or `CLUTHA_BIN`) under a 100 ns margin, so
that the report lists every link with the engine's own prediction, and it
fails when the two differ by more than 1.5 ps or the engine cannot run. All
855 flop links agreed to within 0.5 ps, which is the rounding of the report. The script also fails when sign-off timed another
database, when a link has no endpoint or its worst path starts elsewhere, and
when the links view or the timing view is short of a record. It compares the
cells on each link in the links-view netlist and the final netlist, and it
leaves the links that gained cells in between out of the statistics.

## Results

The block has 863 scan flops on 4 chains with 4 lockup latches, so 871 links.
Three links gained cells after the links view, all from scan-in ports: the
engine's hold cells on `scan_in[2]` and `scan_in[3]` and a repair buffer
(`hold1342`) on `scan_in[1]`. At the fast corner no link is below 0 or below the
0.05 ns margin at sign-off. The worst link is
`u_egress.packet_octets[12]` to `u_egress.packet_octets[10]` at 0.120 ns
(0.123 ns in the links view). The worst shift hold path of the block,
0.053 ns, runs from `tcr_di` into the test-control register, off the chains.

| difference at the fast corner (ps) | links | mean | worst | best |
|---|---|---|---|---|
| signed off less links view, flop to flop | 855 | -3.1 | -33.7 | +17.9 |
| signed off less links view, into a latch | 4 | -1.9 | -3.4 | +0.1 |
| signed off less links view, out of a latch | 4 | -48.4 | -103.9 | -18.1 |
| signed off less links view, into a scan-out port | 4 | -576 | -619 | -523 |
| signed off less links view, `scan_in[0]` | 1 | +396 | | |
| links view less predicted, flop to flop | 855 | -45.8 | -93.4 | +7.3 |
| signed off less predicted, flop to flop | 855 | -48.9 | -117.4 | +2.2 |

The prediction is about 50 ps above both timers because it leaves out the
shift SDC's 0.05 ns hold uncertainty, which OpenSTA subtracts. Without it, the
prediction lies between 43 ps above and 57 ps below the links view. The flop
links lose no more than 34 ps from the links view to sign-off. The loss follows
neither the link length nor whether both flops hang from the same clock
buffer (520 links do, with a worst loss of 32.8 ps, against 33.7 ps for the
other 335).

At the slow corner the flop links lose at most 60 ps, but none of them has less
than 0.39 ns of slack there, so the fast corner binds on this block.

## Port links

The port links are off by half a nanosecond, in both directions, and that is
not extraction. The Tcl layer times each corner in a fresh `openroad` process
that reads the shift SDC without `::clock_tree_built`, so the port budgets of
`at_mean_arrival` count from the ideal test clock. Sign-off counts them from
the mean arrival at the registers (0.51 ns at the fast corner, 1.18 ns at the
slow one), so a scan-in link gains and a scan-out link loses about that much.
Timing the database after the clock tree (`4_cts.odb`) in a session built
like the export gave the links view's scan-out slacks to the last digit.
Setting the variable before `read_sdc` moved them as follows:

| link | links view (ns) | with the tree built (ns) | signed off (ns) | extraction (ps) |
|---|---|---|---|---|
| into `scan_out[0]` | 0.7610 | 0.2358 | 0.1644 | -71.4 |
| into `scan_out[1]` | 0.8662 | 0.3409 | 0.2994 | -41.5 |
| into `scan_out[2]` | 0.8055 | 0.2802 | 0.1864 | -93.8 |
| into `scan_out[3]` | 0.6714 | 0.1461 | 0.1483 | +2.2 |

The same offset made the hold-cell step spend its cells on the wrong links.
Hold cells are sized on the worse of the two corners, and the scan-in links
were -1.121, -0.764 and -0.749 ns at the slow corner in the links view. The
step therefore put four delay cells on each of `scan_in[2]` and `scan_in[3]`
(127 um2 in all), which signed off at 0.90 and 0.88 ns, and left `scan_in[1]`
as `deficit_too_large`, for the flow's repair to close with `hold1342`. With the
tree counted, the scan-in links would have been near +0.14, +0.14 and -0.03 ns
at the fast corner. That estimate adds the 0.525 ns shift of `scan_in[0]` to
the other three links and was not timed.

The fix belongs in the Tcl layer: the corner process should set
`::clock_tree_built` before it reads the SDC whenever the exported database
has its clock tree, as the flow's own session does after clock-tree synthesis.

## Margin

Among the links near the margin (links view below 0.30 ns, no cells added) the
largest loss is 33.7 ps, on `u_egress_fifo.read_bin[2]` to
`u_egress_fifo.read_bin[0]`, so the present 0.05 ns covers the flop links with
16 ps to spare. Once the port links are timed against the built tree they need
more, and a single margin has to cover every kind of link that the hold-cell
step sees:

    hold_margin = max(33.7 ps flop links, 93.8 ps scan-out links) = 93.8 ps, rounded up to 0.10 ns

On this block 0.10 ns adds no hold cell, because the lowest links-view slack of
a flop link is 0.123 ns and of a link into a latch 0.126 ns. By the estimate
above, only `scan_in[1]` would fall under it, and it needs a cell at any
margin.

The margin leaves these uncovered:

- links out of a lockup latch, which lose up to 104 ps but carry half a test
  clock period of slack;
- the slow corner's port links, which lose up to 156 ps with the tree counted
  but sign off at 0.44 ns or more here;
- the reorder's missing hold uncertainty, which is a model error of 50 ps and no
  part of extraction;
- the full-size block, its 16 port links and longer scan-out routes, which were
  not measured.

## Not checked

The scan-in links could not be compared, because three of them gained cells and
`scan_in[0]` feeds a falling-edge flop with 10 ns of slack. The port figures
rest on four links, from one placement and one run. No link needed the
detour around the SRAMs in the distance metric, so that part of the
recomputed prediction was checked against the engine only through the
Manhattan case. The engine check ran with a later engine build than the flow
(SHA-256 `68130808...` against `a8bf4595...`), and its predictions matched
those recomputed from the flow's views. Sign-off's
timing group failed in functional mode (-1.004 ns setup at the slow corner from
`clutha_lockup_0_4/Q` to `u_ingress_fifo.storage[5][5]` `SCD`), which this run
does not address.

## Superseded

The margin is now derived from the full-size packet buffer, with the test
clock's uncertainty taken out of the reorder's prediction: 0.06 ns, from the
largest optimistic error over 5,919 flop-to-flop and latch links of the run at
22f8daa (user guide, Setup file). The scan-out links that set 0.10 ns here are
no longer covered by the margin, because their errors at full size reached
255 ps on links with ample slack. Sign-off's shift timing covers them.
