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

## Causes found after round two

The step from the repair's estimate to sign-off and the electrical failures
had two causes, and the clock checks two more (commits 8f11778 and 14cf0fe):

- The kit's wire RC gives Metal5 0.086 fF/um against the 0.223 fF/um of
  sign-off's extraction, so the repair saw long nets at about 0.56 of their
  capacitance and left them on weak drivers. The flow now estimates with a
  wire RC script fitted to the extraction (run record "Wire RC correlation").
- The class clock's test-clock mux sat after the divider's gate, so in shift
  mode the test clock reached the class registers without the parse tree's
  trunk and the gate, 1.24 ns early. The mux now feeds the gate.
- The flow's own cloning of the falling-edge registers' clock inverter left
  every clone where the shared inverter stood. The pre-tree hook now clones
  them and places each at its register.
- The shift SDC dropped the paths from the test-control register's free port
  holds to the functional inputs (the shift-mode crossings item). It now
  bounds them instead (commit 3d978c6).

## Round three: to the final database, fitted wire RC

Four points ran side by side on 3 cores each from a clean checkout of 14cf0fe,
with the 0.5 ns setup margin kept:

    make period-search BLOCK=header_parser SEARCH_VARIABLE=PARSE_PERIOD SEARCH_STAGE=final PERIODS="28 30 32 34"

Two mistakes interrupted it. A noise rerun started on the 30 ns point
without the search's command line found the search's make variables missing
from its stage keys and rebuilt that point's shared stages, and killing it
by process group stopped all four points during detailed routing. The search
was started again with the same command: every stage up to global route was
up to date, and the 30 ns point's placement came out byte-identical to the
first (its branch stayed up to date). The stage keys now leave the project's
own make variables out (commit e07207c). The 34 ns point was stopped during
routing to free the machine, and 26 and 24 ns points were added afterwards,
each on its own, with the same flow.

Sign-off's timing group on each final database:

| period (ns) | repair after the tree, setup (ns) | repair at global route, setup (ns) | slow-corner setup after extraction (ns) | typical, fast setup (ns) | electrical, slow corner |
|---|---|---|---|---|---|
| 26 | -1.947 | -1.485 | -0.936 (5 endpoints; `in_sop` to `u_parser.ip_sum_q[18]`) | 4.156, 4.483 | 18 slews over, 6 loads over (worst 503 fF) |
| 28 | -1.116 | 0.373 | 1.439 (`in_sop` to `u_record_fifo.slots[1][374]`) | 4.568, 4.889 | 27 slews over (worst 5.205 ns), 8 loads over (worst 463 fF) |
| 30 | 0.283 | 0.524 | 1.675 | 4.950, 5.276 | 11 slews over, 7 loads over (worst 378 fF) |
| 32 | 0.497 | 0.503 | 1.319 | 5.367, 5.690 | 36 slews over, 12 loads over (worst 468 fF) |

The shortest closing period is therefore 28 ns, to the search's 2 ns step:
26 ns misses by 0.936 ns, and 28 ns closes with 1.439 ns. The 24 ns point was
stopped in its clock-tree stage to free the machine, before 26 ns had
finished, and 34 ns during routing. The
block's flow configuration takes 28 ns, and its baseline is the 28 ns point
(run record "Header parser: baseline and rerun noise").

With the fitted wire RC the extracted slack now lies about 1.1 ns above the
global-route estimate instead of 1.4 to 2.4 ns below it, because the fitted
script is pessimistic on short nets and its placement-stage resistance on
long ones. At typical and fast the worst functional figure is the output path
from the last flop of a chain to its `scan_out` port, which the functional
SDC constrains like every output.

Three failures remain at every point, and the baseline carries them:

- The electrical check still fails, on fewer pins than before but by as much.
  The worst nets are ones that the detailed router detours: `net3670` at 28 ns
  came to 117 fF under the global route after the flow's repair and to 446 fF
  extracted, over 2,097 um of wire. The 20% slew and capacitance margins do
  not reach such nets, because the repair never sees them over the limit.
- The clock slew at 15 to 17 falling-edge result registers at the typical
  corner (up to 515 ps against 150 ps) and the shift-mode port skew of
  `test_clk` (0.94 to 1.14 ns against 0.6 ns) at the slow corner. The inverter
  clones still end far from their registers: at 28 ns the one in front of
  `u_classifier.result_tcp_flags[4]` was placed at the register, stood 134 um
  away after the tree stage's legalisation and 181 um after global route's, in
  the crowded strip of result registers at the die's right edge.
- Shift-mode output hold at `in_ready`, from `u_record_fifo.write_open`, by
  0.33 to 0.39 ns at the slow corner: the port is timed against the test
  clock's mean arrival, which the late class registers pull up.

At 30 and 32 ns, shift hold also fails on a stock chain link between two
falling-edge result registers (`result_vlan[2]` to `result_vlan[11]`, -0.237 ns
at 32 ns), whose displaced clock inverters skew them. At 28 ns no chain link
fails.
