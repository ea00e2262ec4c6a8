# Header parser period search

The header parser's parse clock was searched at full size with the stock
flow, the divided clock following at twice the period. The search ran in two
rounds from clean checkouts, with `flow/period_search.sh`, each point in its own
folder and with its own synthesis, floorplan and placement (65% utilisation,
`Design area 557739 um^2 65% utilization`). The picture
`header_parser_placement.png` shows the placement of the 30 ns point, with the
four SRAMs along the top edge.

## Round one: to the clock tree, no setup margin

The first round went to the end of the clock-tree stage, whose post-tree hook
runs the flow's setup and hold repair, with `SETUP_SLACK_MARGIN = 0` as on the
packet buffer (checkout 4f53f6a):

    bash flow/period_search.sh header_parser PARSE_PERIOD cts 30 34 38 42
    bash flow/period_search.sh header_parser PARSE_PERIOD cts 20 23 26 28

| period (ns) | repair's last setup figure (ns) | cells removed, resized, inserted | worst parse-clock setup, slow corner, estimated (ns) |
|---|---|---|---|
| 42 | 0.001 | 3, 3, 1 | -0.02 |
| 38 | 0.007 | 3, 15, 8 | -0.05 |
| 34 | 0.030 | 8, 49, 27 | -0.04 |
| 30 | 0.056 | 11, 145, 63 | -0.02 |
| 28 | 0.007 | 19, 232, 97 | not taken |
| 26 | -0.437 | 20, 348, 143 | not taken |
| 23 | -2.639 | 18, 395, 219 | not taken |
| 20 | stopped after 20 minutes of setup repair | | |

Every point's worst path ends at the record FIFO (`u_record_fifo.slots[0][374]`
and its neighbours). Its start was not reported in this round.
Above the limit the repair does only what the period needs and stops at zero
slack, so the estimated slack sits near zero at every period from 28 to 42 ns
and says nothing about closure after extraction. The flow's hold repair
inserted 217 buffers (+1.4% area) at every period, mostly on paths into the
divided clock's registers that the flow's two-corner session sees and a
one-corner session does not (run record "Header parser divided clock").

## Round two: to the final database, 0.5 ns setup margin

So that the repair leaves room for the step from estimated to extracted
parasitics, the flow's setup margin was set to 0.5 ns (2dda603), and the points
around the limit were taken to the final database and signed off for timing.
The two rerun-noise variants ran at 30 ns in the same folder as that point,
from its placement, in case 30 ns proved the limit.

    bash flow/period_search.sh header_parser PARSE_PERIOD final 28 30 32

A fourth point, 36 ns, was run afterwards in the same way with 4 cores, and
signed off with the same timing checks.

The reruns at 30 ns were stopped after global routing once the two signed-off
points showed that 30 ns does not close.

| period (ns) | repair's last setup figure (ns) | slow-corner setup after extraction (ns) | worst path | typical, fast setup (ns) | fast hold (ns) | electrical, slow corner |
|---|---|---|---|---|---|---|
| 28 | 0.338 | -2.103 (21 endpoints) | `u_record_fifo.slots[1][47]` to `u_classifier.counters[28]` | 4.657, 4.970 | 0.043 | 59 slews over, 10 loads over (worst 419 fF) |
| 30 | 0.496 | -1.224 (7 endpoints) | `u_record_fifo.slots[1][47]` to `u_classifier.counters[28]` | 5.073, 5.380 | 0.051 | 108 slews over 2.507 ns, 8 loads over 300 fF (worst 434 fF) |
| 32 | 0.496 | -1.156 (2 endpoints) | `in_eop` to `u_record_fifo.slots[1][374]` | 5.453, 5.769 | 0.014 | 83 slews over, 11 loads over (worst 407 fF) |
| 36 | 0.508 | -0.871 (2 endpoints) | `in_eop` to `u_record_fifo.slots[1][374]` | 6.252, 6.567 | 0.009 | 83 slews over (worst 3.75 ns), 8 loads over (worst 384 fF) |

No point closes at the slow corner after extraction. The step from the
repair's estimate to sign-off is about 1.7 ns at 30 and 32 ns, 2.4 ns at 28 ns
and 1.4 ns at 36 ns, well over the 0.5 ns
margin, and it falls on two different paths, a statistics counter on the
divided clock at 28 and 30 ns and an input-port path into the record FIFO at
32 and 36 ns. The slews of up to 3.75 ns on the unrepaired long wires are the
likely cause of the step, which was not shown.
The electrical check fails at every point by far more than the 20% slew and
load margins cover. The worst load is a single `sg13g2_inv_1` (`_35233_`)
driving four pins over 434 fF of wire, which the flow's repair left alone; why
it did was not looked into. Every point also fails two clock checks that do not
depend on the period: the clock slew at four to six falling-edge result
registers at the typical corner (up to 284 ps against 150 ps), and the
shift-mode port skew of `test_clk` (1.24 ns against 0.6 ns), because the test
clock reaches the divided clock's registers without passing the divider gate
and the delay buffers that balance them in functional mode.

## What follows

No period has yet been shown to close, so the block has no frozen baseline and
clutha has not run on it at full size. The next round needs the electrical
failures understood first (the unrepaired long wires), then points above 36 ns
or a larger margin, and the shift-mode skew removed by giving the test clock
the same path through the divider gate's branch.
