# Header parser: hold repair on the divided clock

The header parser's flow adds about 510 hold cells after the clock tree
(8,400 um2, 1.5% of the cell area), mostly on paths into the registers of the
divided clock `clk_class`. This record shows that the cause is OpenSTA's
source latency of a generated clock in a session with two corners, not the
flow's setup. It was measured on copies of the second freeze's `stock`
databases (c6edaee), `4_cts.odb` with the repair's 510 `hold*` cells removed,
in OpenROAD with placement parasitics.

## Source latency at the divider's gate

OpenSTA's generated-clock trace (`sta::set_debug genclk 2`) records this
latency of `clk` at `u_gate_divider.u_icg/GCLK` for the rising edge of
`clk_class`:

| session | early (ns) | late (ns) |
|---|---|---|
| slow corner alone | 1.401 | 1.550 |
| fast corner alone | 0.642 | 0.710 |
| both corners, used at both | 0.642 | 1.550 |

With both corners loaded, the session keeps one early and one late value for
all corners, the fast corner's early and the slow corner's late. The order of
the corners makes no difference, and `test_clk_class` behaves the same way
(0.635 and 1.539 ns kept). At the fast corner every hold check captured by a
divided-clock register therefore takes the slow corner's latency up to the
gate, 0.84 ns too late.

## The same path in both sessions

From `u_record_fifo.slots[1][343]` to `u_classifier.hold_vlan[15]$_DFFE_PN0P_/D`
at the fast corner:

| | both corners | fast corner alone |
|---|---|---|
| launch clock at the register (ns) | 1.337 | 1.337 |
| capture clock at the gate (ns) | 1.550 | 0.710 |
| capture clock at the register (ns) | 2.230 | 1.390 |
| hold slack (ns) | -0.622 | +0.234 |

## Hold endpoints and repair

| session | endpoints below 0.05 ns, fast | at slow | cells that `repair_timing -hold` adds |
|---|---|---|---|
| both corners (the flow's) | 203, worst -1.275 ns | 20 | 516 |
| one corner at a time | 29, worst -0.438 ns | 20 | 44 |

After the fast-only repair, neither a fast-only nor a slow-only session finds a
hold endpoint below the margin. The 29 real endpoints are SRAM inputs and 8
shift links from scan-in ports to the divided clock's scan pins. The same
mixing makes setup into the divided clock 0.76 ns pessimistic at the slow
corner (15 endpoints under the 0.5 ns margin against 7).

## What was ruled out

- The tree hooks: a fresh process that reads the written `4_cts.sdc` gives the
  same counts.
- The hold margin: at the same 0.05 ns, the one-corner session sees 29
  endpoints.
- Explicit source latency (`set_clock_latency -source` with early and late
  values) is applied to every corner alike and leaves the count at 203.
- One scene per corner in one session (`define_scene` with a mode each) timed
  the fast scene correctly and reported no paths in the slow one, so it cannot
  serve the repair.

Sign-off times one corner a session and is not affected. Repairing hold in a
fast-corner session of its own after the tree and after global route would
remove about 470 cells, at the cost of a new step in each of those stages and
a slow-corner hold pass after it. It was not built: the cause is the timer's,
and the baseline keeps the stock repair. The long, unbuffered 590 um net from
`u_clock_mux_class.u_mux` to the weakest gate `sg13g2_slgcp_1` makes the
corners' latencies differ by as much as they do.
