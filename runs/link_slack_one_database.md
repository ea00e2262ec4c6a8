# Link slack against sign-off on one database

The links view and sign-off disagreed by 200 to 450 ps on links from scan-in
ports, into scan-out ports and out of lockup latches. On the header parser the
view timed the link from `u_record_fifo.slots[1][25]` into `scan_out[8]` at
+0.087 ns (fast) and +0.264 ns (slow), and sign-off found -0.017 and
-0.075 ns. This run times every chain link of the three full-size clutha
variants both ways on the same databases and splits the difference into its
causes.

## Method

The databases are those of the signed-off runs: the header parser at c6edaee,
the packet buffer at 93a047a and its second revision at 6ee506c. The Tcl layer,
the shift SDCs and the engine are unchanged from those commits to the one
before this fix. Four timings were made of each link at the fast and slow
corners:

| timing | database | parasitics | method |
|---|---|---|---|
| view before the fix | `4_cts.odb` | placement estimate | `clutha::export_links` as it was |
| view after the fix | `4_cts.odb` | placement estimate | `clutha::export_links` with this fix |
| view on the routed block | sign-off's `final.odb` | estimate, then sign-off's SPEF | `clutha::export_links`, both versions |
| sign-off | sign-off's `final.odb` | sign-off's SPEF | sign-off's own script order, as in its `sta.tcl` |

The sign-off timing matched the slack and startpoint of every link in
sign-off's facts file (`sta.tsv`) to within 0.05 ps at both corners on all
three blocks (3,794, 5,955 and 6,102 links). `4_cts.odb` is written after the
hold cells and the flow's repair, so it is not the database that the hold-cell
step exported, but it is the closest that the build keeps.

## Cause

On the routed block with sign-off's SPEF, the old export equalled sign-off on
every flop link and every link into or out of a lockup latch, to the
picosecond. It differed only on port links, by one constant per block and
corner. The table gives the error of the links into scan-out ports, and the
links from scan-in ports have the same error with the opposite sign:

| block | corner | old export's reference register | its early latency | sign-off's reference register | its early latency | error into scan-out ports |
|---|---|---|---|---|---|---|
| header parser | slow | `u_parser.ip_sum_q[0]/CLK` | 1.956 ns | `u_classifier.u_settings.gen_rule[1].action_q[5]/CLK` | 2.483 ns | 527.7 ps |
| header parser | fast | the same | 0.851 ns | the same | 1.011 ns | 160.4 ps |
| packet buffer r2 | slow | `u_transmit_fifo.storage[8][133]/CLK` | 2.020 ns | `u_ingress.stage_data[51]/CLK` | 1.729 ns | -290.8 ps |
| packet buffer r2 | fast | the same | 0.878 ns | `u_ingress_fifo.storage[9][42]/CLK` | 0.748 ns | -129.4 ps |
| packet buffer | both | `u_egress_fifo.storage[11][20]/CLK` | | the same | | 0 |

The shift SDCs take their scan-port budgets against `at_mean_arrival
test_clk`, which picks the register nearest the mean clock arrival while the
SDC is read. The export read the SDC before it estimated or read any wires,
so it picked its reference from latencies without wires. On the header parser
that is a parse-clock register, which the test clock reaches about 0.5 ns
before the mean at the slow corner once the wires are in. Each scan-in link
was then timed that much too pessimistic and each scan-out link that much too
optimistic. On the second revision the register picked was late by 0.29 ns,
so the errors ran the other way. Clock uncertainty, the 0.95 and 1.05 derates,
common-path pessimism removal, the Liberty files of each corner and the
latches' open edges were the same in both timings.

## Fix

Each corner process of the export now sets the derates and loads the
parasitics before it reads the SDC, as sign-off does, and loads them again
after it, because an estimate made before the SDC does not see the SDC's port
loads (on the packet buffer that alone moved the scan-out links by 5.5 ps on
average).
The formats are unchanged. After the fix the export equals sign-off on every
link of all three routed blocks, port links included, at both corners (largest
difference 0.00 ps).

## Error left on the view

Slack error is the view's slack less sign-off's, so a positive error is
optimistic. Worst is the largest optimistic error of the class.

| block | class | corner | links | before: mean | std | worst | after: mean | std | worst |
|---|---|---|---|---|---|---|---|---|---|
| header parser | flop to flop | fast | 3764 | 4.8 | 13.0 | 181.2 | 4.8 | 13.0 | 181.2 |
| header parser | flop to flop | slow | 3764 | -1.2 | 34.9 | 579.1 | -1.2 | 34.9 | 579.1 |
| header parser | from a scan-in port | fast | 12 | -136.1 | 215.9 | 246.5 | 90.6 | 215.9 | 473.3 |
| header parser | from a scan-in port | slow | 12 | -605.7 | 391.1 | -136.2 | -66.8 | 391.1 | 402.7 |
| header parser | into a scan-out port | fast | 12 | 457.3 | 142.0 | 622.3 | 230.5 | 142.0 | 395.5 |
| header parser | into a scan-out port | slow | 12 | 837.0 | 182.2 | 1051.9 | 298.1 | 182.2 | 513.0 |
| header parser | into a lockup latch | fast | 3 | 6.1 | 7.1 | 15.5 | 6.1 | 7.1 | 15.5 |
| header parser | into a lockup latch | slow | 3 | 10.1 | 11.2 | 24.7 | 10.1 | 11.2 | 24.7 |
| header parser | out of a lockup latch | fast | 3 | 172.7 | 260.7 | 526.4 | 172.7 | 260.7 | 526.4 |
| header parser | out of a lockup latch | slow | 3 | 222.8 | 310.6 | 658.3 | 222.8 | 310.6 | 658.3 |
| packet buffer | flop to flop | fast | 5915 | 1.9 | 4.8 | 103.0 | 1.9 | 4.8 | 103.0 |
| packet buffer | flop to flop | slow | 5915 | -3.4 | 9.4 | 137.1 | -3.4 | 9.4 | 137.1 |
| packet buffer | from a scan-in port | fast | 16 | 139.6 | 140.6 | 378.0 | 139.6 | 140.6 | 378.0 |
| packet buffer | from a scan-in port | slow | 16 | 106.6 | 174.7 | 368.0 | 106.6 | 174.7 | 368.0 |
| packet buffer | into a scan-out port | fast | 16 | 119.3 | 88.9 | 275.6 | 119.3 | 88.9 | 275.6 |
| packet buffer | into a scan-out port | slow | 16 | 117.5 | 125.1 | 338.1 | 117.5 | 125.1 | 338.1 |
| packet buffer | into a lockup latch | fast | 4 | 5.6 | 6.3 | 14.8 | 5.6 | 6.3 | 14.8 |
| packet buffer | into a lockup latch | slow | 4 | 1.4 | 3.6 | 7.5 | 1.4 | 3.6 | 7.5 |
| packet buffer | out of a lockup latch | fast | 4 | 91.4 | 80.6 | 211.7 | 91.4 | 80.6 | 211.7 |
| packet buffer | out of a lockup latch | slow | 4 | 100.0 | 78.3 | 191.1 | 100.0 | 78.3 | 191.1 |
| packet buffer r2 | flop to flop | fast | 6062 | 1.9 | 4.6 | 82.0 | 1.9 | 4.6 | 82.0 |
| packet buffer r2 | flop to flop | slow | 6062 | -3.9 | 9.5 | 105.7 | -3.9 | 9.5 | 105.7 |
| packet buffer r2 | from a scan-in port | fast | 16 | 229.0 | 118.1 | 438.8 | 90.4 | 118.1 | 300.2 |
| packet buffer r2 | from a scan-in port | slow | 16 | 285.2 | 224.6 | 545.9 | -12.2 | 224.6 | 248.6 |
| packet buffer r2 | into a scan-out port | fast | 16 | 9.3 | 85.9 | 145.2 | 147.9 | 85.9 | 283.8 |
| packet buffer r2 | into a scan-out port | slow | 16 | -131.4 | 113.8 | 87.0 | 165.9 | 113.8 | 384.3 |
| packet buffer r2 | into a lockup latch | fast | 4 | 0.1 | 1.5 | 2.0 | 0.1 | 1.5 | 2.0 |
| packet buffer r2 | into a lockup latch | slow | 4 | -4.9 | 8.7 | 8.8 | -4.9 | 8.7 | 8.8 |
| packet buffer r2 | out of a lockup latch | fast | 4 | 92.6 | 93.3 | 236.5 | 92.6 | 93.3 | 236.5 |
| packet buffer r2 | out of a lockup latch | slow | 4 | 113.7 | 103.3 | 268.1 | 113.7 | 103.3 | 268.1 |

All figures are in ps. The rest of the error on `4_cts.odb` has two parts,
found by timing the routed block with the placement estimate as well:

| class | cells added after `4_cts` (mean, worst) | estimated wires against extracted (mean, worst) |
|---|---|---|
| flop to flop | about 0, -145 to +548 ps | -3.8 to +5.4, up to +137 ps (+72 on the header parser) |
| from a scan-in port | -15 to -245, down to -1,113 ps | +135 to +196, up to +480 ps |
| into a scan-out port | -10 to 0, down to -124 ps | +117 to +308, up to +513 ps |
| into a lockup latch | about 0 | -4.9 to +10.1, up to +25 ps |
| out of a lockup latch | -0.7 to +68, up to +205 ps | +92 to +155, up to +465 ps |

The first part is the flow's own repair after the hold-cell step: delay cells
on scan-in links (the view is then pessimistic) and buffers on a launcher's
functional fanout, which speed up its `Q` (one header parser link by 548 ps at
the slow corner). The second grows with the link's length. Over the three
blocks the estimate's optimism is -4 to +5 ps on average on links under
100 um, 73 to 256 ps on links of 300 to 1,000 um and 227 to 348 ps on links over 1,000 um,
because the placement estimate makes a long wire slower than the routed one.
Port legs run to the die's corners and a link out of a lockup latch runs to
the next segment's first flop, so most long links are in those classes. The
view cannot agree with sign-off on them while it times placement wires.

On the second revision the fix makes the scan-out links' worst error larger
(145 to 284 ps fast, 87 to 384 ps slow), because the wrong reference register
had been 139 and 297 ps pessimistic on them and hid part of the wire error.

## Reduced block with the fix

The reduced packet buffer was built again with the fix (`NUM_CORES=3 bash
flow/run_block.sh packet_buffer_reduced clutha`, 524 s) and passed
`flow/shift_timing.sh` (SHIFT TIMING PASS, worst shift hold 0.053 ns off the
chains). Holdfix put one `sg13g2_dlygate4sd2_1` on the link from `scan_in[1]`,
which its links view timed at -0.051 ns. Against sign-off's facts file, the
links view of the hold-cell step had these errors (ps):

| class | links | fast: mean | worst | slow: mean | worst |
|---|---|---|---|---|---|
| flop to flop | 855 | 3.0 | 40.1 | -0.6 | 63.8 |
| from a scan-in port | 4 | 12.4 | 108.0 | -7.1 | 147.5 |
| into a scan-out port | 4 | 66.8 | 106.4 | 107.7 | 200.0 |
| into a lockup latch | 4 | 5.5 | 9.1 | 5.4 | 12.8 |
| out of a lockup latch | 4 | 68.9 | 197.6 | 55.4 | 275.6 |

On this block's routed database with sign-off's SPEF the old export was off
by 26.4 ps (fast) and 55.7 ps (slow) on every port link, and the fixed one by
at most 0.1 ps on any link.

## The flow's port reference

The header parser's flow SDC gives its scan ports another reference than
sign-off's. It defines the test clock again on the divider's gate
(`test_clk_class`), so `at_mean_arrival test_clk` there averages only the 1,361
registers that `test_clk` itself reaches. On the routed block at the slow
corner their mean is 1.965 ns, against 2.458 ns over all 3,790 registers under
the shift SDC (the 2,429 class registers average 2.734 ns). The flow's repair
therefore times scan-in links about 0.5 ns too pessimistic and scan-out links
about 0.5 ns too optimistic. That fits the delay strings that it puts on every
scan-in link and the output hold at `scan_out[8]` that it leaves, but it was
read from the SDC and one timing session, and no flow was run to confirm it.

## Not done

The typical corner, which sign-off also judges, is not in the view. The three
full-size blocks were not rebuilt with the fix, so none has been signed off
with it, and its effect on their hold cells is not measured.
