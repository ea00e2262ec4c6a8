# Header parser: divided clock on the parse tree

The first trial of the reduced header parser (run record "Header parser flow
trial") stopped at the clock tree. The divided clock came from the output of
the toggle register `divider_q`, so the class tree started about 2.3 ns after
the parse tree at the slow corner, and the flow's hold repair found 2,528
endpoints between the two clocks and then failed in detailed placement. The
post-tree hook also named the packet buffer's clocks.

## Cause and fix

The tree builder's latency balancer walks a clock's tree through buffers,
inverters, combinational cells and clock gates, but stops at a register's clock
pin, so a clock taken from a register output is never balanced against its
master. The divider now drives the enable of a kit clock gate
(`u_gate_divider`, `sg13g2_slgcp_1`) on the parse clock, whose output feeds the
class clock mux. The class clock rises with every second rising edge of `clk`
and falls half a parse period later. The SDCs generate `clk_class` on the
gate's output with `-edges {1 2 5}`, so `test_clk` reaches the class registers
through the mux without a clock of its own. The smoke test passed on both tops,
and a copy of the RTL with the gate enabled in the wrong phase failed its
`traffic` and `resets` tests.

With `clk_class` defined while the tree was built, the balancer lost every
class sink and balanced the class tree on its own:

```
[INFO CTS-0033] Balancing latency for clock clk_class
[INFO CTS-0036]  inserted 13 delay buffers
[INFO CTS-0033] Balancing latency for clock clk
[WARNING CTS-0179] No paths found for pin u_header_parser.u_classifier.hold_flags\[4\]$_DFFE_PN0P_/CLK.
... 1,001 such warnings, then 0 delay buffers for clk
```

The flow therefore deletes the clocks named in `CLOCKS_AFTER_TREE` before the
tree (`flow/pre_cts.tcl`), and the post-tree hook reads the flow SDC again,
which defines them anew. The balancer then put 28 delay buffers on the parse
branch and no warning was printed. The stock stitcher still sees both clocks,
because they are only held back inside the clock-tree stage, so it kept the
two domains on their own chains (684, 683, 388 and 387 flops).

The first runs with this change failed again in detailed placement after the
repair, with 1,602 setup endpoints. The repair saw paths between `test_clk`
and `clk_class` that the physically exclusive clock group should have removed.
OpenSTA keeps such a pair apart only if no group of the session was made
before the clock, and no rebuild of the timing or a second `set_clock_groups`
cured it. The hook then dropped every clock group before it read the flow
SDC, and a scratch session showed no path between the two groups after that.
When the change was integrated, the drop moved into the pre-tree hook, so that
the post-tree hook, which every block uses, stayed as it was; a rerun of the
stock variant's clock-tree stage with it gave the same repair figures (+0.304
ns setup, 222 hold endpoints, 475 hold buffers). The hook takes its clocks from `FUNCTIONAL_CLOCKS` and `TEST_CLOCKS` in
the block's configuration and adds the clock gates' `GATE` pins to its pin
list. The flow SDC also bounds the paths from the port holds to the outputs
by the register period plus the output budget, because 0.3 of the divided
period (21 ns) had exceeded the 20 ns bound.

## Clock arrivals before and after

Mean latency of the registers of each clock and the worst hold slack from
`clk` to `clk_class`, from scratch sessions with placement parasitics and the
flow SDC. "Before" is the trial's database after the tree, without repair.
"After" is this run's clutha database after the tree, whose hold slack is
given before repair (a scratch tree with the same steps) and after it.

| session | corner | before: clk / clk_class (ns) | before: hold (ns) | after: clk / clk_class (ns) | after: hold before / after repair (ns) |
|---|---|---|---|---|---|
| one corner, as sign-off | slow | 1.241 / 3.523 | -1.756 | 2.779 / 2.725 | 0.502 / 1.922 |
| one corner, as sign-off | fast | 0.580 / 1.585 | -0.835 | 1.248 / 1.216 | 0.175 / 0.776 |
| both corners, as the flow | slow | 1.241 / 2.869 | -1.825 | 2.776 / 2.408 | 0.462 / 1.883 |
| both corners, as the flow | fast | 0.580 / 2.311 | -2.319 | 1.245 / 1.570 | -0.551 / 0.050 |

Sign-off on the routed clutha database, with extracted parasitics, gave mean
arrivals of 2.769 and 2.663 ns at the slow corner and 1.214 and 1.084 ns at the
fast corner. With `clk_class` left in during the tree, the scratch tree had the
class registers 1.38 ns (slow) and 0.60 ns (fast) late, and hold slacks of
-0.855 and -0.423 ns.

The flow's session holds both corners, and there OpenSTA mixes them in the
generated clock's latency, so the class registers read 0.35 ns late at the
fast corner and 0.32 ns early at the slow one. Before repair it showed 185
hold endpoints from `clk` to `clk_class` under the 0.05 ns margin (worst
-0.551 ns) that neither one-corner session has.

## Flow results

| stage | clutha | stock |
|---|---|---|
| stitch | 4 chains of 536, 536, 535 and 535 flops, 3 lockup latches, 11 s | 4 chains of 684, 683, 388 and 387, 8 s |
| clock tree | 121 s. Setup: 50 endpoints, -1.645 ns at `slots[0][181]` (from `in_sop`) before repair, 0.000 after (a lockup latch). Hold: 221 endpoints, 479 hold buffers, +2.2% area | 128 s. Setup: 50 endpoints, -1.643 ns, +0.304 after. Hold: 222 endpoints, 475 hold buffers |
| global route | 176 s, 7 buffers, 3 hold buffers | 254 s, 4 buffers, 8 hold buffers |
| detailed route | 1,425 s, 0 violations | stopped after 90 min in the 19th stubborn-tiles iteration with 2 violations (12 after the guides iterations), so no final database |

Of the clutha variant's 479 hold buffers, 425 lead only to class registers and
39 to SRAM inputs. Neither one-corner session has any hold endpoint from `clk`
to `clk_class` under the margin before repair, so most of those 425 answer the
two-corner session's mixed latency.

The reorder cut its predicted hold cells from 248 to 150, and the hold-cell
step added 3 cells and left the link from `scan_in[2]` (-0.668 ns, deficit too
large), which the flow's repair closed. The judge passed all seven checks on
the clutha variant:

```
judge_block: trace passed: clutha: trace: every chain traces and matches the SCANDEF
flush: chain0 scan_in[0] -> scan_out[0]: length 536, inversion 0, 600 bits compared, no mismatch
scan_wirelength_um 36637.21
judge: 7 passed, 0 failed
```

Shift-mode timing (`flow/shift_timing.sh header_parser_reduced clutha`) found
no shift setup or hold violation (setup 0.000 ns at a lockup latch and 1.488 ns
without the latches, hold 0.189 and 0.051 ns at the slow and fast corners), but
failed on two items of sign-off's constrained check in shift mode:

```
miss: constrained input_delay/shift: 64 inputs have no set_input_delay: in_bytes, in_data[0], ...
miss: constrained crossings/shift: tcr_clk to test_clk: no bound on the paths to u_header_parser.u_classifier.counters[0]$_DFFE_PN0P_/D, ... and 1362 more
```

Both come from the shift SDC, which leaves the port holds free and gives the
held inputs no delay, and whose false path to the functional data inputs
removes the bound from the register. Neither was run before, since the block
had no sign-off configuration. Functional slack at sign-off, reported and not
judged, was 1.400 ns setup at the slow corner and 0.027 ns hold at the fast
corner.

Sign-off's clock check, which this step does not judge, fails the shift-mode
port skew at the slow corner (1.13 ns against 0.6 ns). The test clock reaches
the class registers through their mux and skips the gate, while the parse
registers keep the balancer's delay, so in shift mode the parse registers are
1.38 ns (slow) and 0.61 ns (fast) later than the class registers.

## Full size

The full parser (`header_parser.mk`, 1,100 by 850 um die, core from 20 to 1,080
by 20 to 830 um) reached placement with `Design area 557739 um^2 65%
utilization`, 3,779 scan flops and 16 dont-touch registers. Synthesis took
28 s and placement 45 s on 3 cores. The four SRAMs sit in one row at the top of
the core. At 40 ns, 5 endpoints fail setup after placement, on the same path
from `in_sop`.

## Not run or not checked

* The stock variant after detailed routing, its judge and its shift timing.
  Why its router needed so many more iterations than the clutha variant's on
  the same placement was not looked into.
* The full parser beyond placement, and any sign-off beyond the reduced clutha
  variant's timing group.
* A fix for the shift-mode port skew and for the two constrained misses.
* Why OpenSTA keeps a late clock inside an earlier clock group was not traced
  in its source; the effect was reproduced without the tree and the cure was
  checked in a scratch session and in both runs.
* The packet buffer was not run with the changed hooks, so whether its stages
  reproduce their frozen figures is not shown.
