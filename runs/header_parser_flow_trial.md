# Header parser flow trial

The reduced header parser (`header_parser_reduced`, two SRAMs, four chains)
was taken through the block flow for the first time, to find out what the
flow and the tool need before the full parser can follow. The flow
configuration is in `tests/cases/header_parser/flow` (`common.mk`,
`header_parser_reduced.mk`, `pins.tcl`, `macros.tcl`) and uses the block's
first SDCs and `clutha_reduced.setup` unchanged. The flow ran with
`NUM_CORES=6` (the stock stitch with 4) on a machine shared with other runs.

The clutha variant stitched cleanly and its reorder and hold cells ran, but the
clock-tree stage stops in `flow/post_cts.tcl`, which names the packet buffer's
clocks. With a scratch copy of that hook outside the repository, the stage
then failed in the flow's own repair on the divided clock's skew. No variant
reached a final database with the project's flow. The stages after the tree
were run only in a scratch experiment with the flow's repair switched off,
which is recorded below and is no result of the project's flow.

## Settings

| setting | value | reason |
|---|---|---|
| die, core | 720 by 720 um, core from 20 to 700 um | 67% utilisation after scan substitution (`Design area 306248 um^2 67% utilization`) |
| SRAMs | both in one row at the top edge of the core, pins facing down, 20 um apart, one blockage over the row band | the statistics memory is in the class domain, whose logic fills the core below |
| pins | input port, resets, `clk`, `class_phase`, test and register ports and `scan_in*` on the left edge, result and management ports and `scan_out*` on the right | as the packet buffer's |
| dont-touch | `*sync_stage* *u_sync_*.q* *u_tcr.*` | the four `pb_sync` instances and the register, 16 flops |
| everything else | as the packet buffer's `common.mk` | placement density 0.70, slow and fast corners, `HOLD_SLACK_MARGIN = 0.05`, the shared hooks |

The first floorplan stopped with `MPL-0006 Found macro that does not fit in
the core` (macro and halos 20,236.8 um wide). The SRAM script had named its
halo `halo_x`, which ORFS's macro placement reads afterwards in the same
scope, so it took the halo in database units. The script now uses its own
names, as the packet buffer's does.

## How far each stage got

| stage | clutha | stock |
|---|---|---|
| synthesis | 15,422 cells, 282,972 um2 with the SRAMs, 2,158 flops, 21 `sg13g2_slgcp_1`, 17 s | shared |
| floorplan | `scan_replace: 2142 scan flops, 16 dont-touch registers kept` | shared |
| placement | 27 s | shared |
| stitch | F = 2,142, N = 4, chains of 535, 536, 536 and 535, 3 lockup latches, 11 s | 4 chains of 684, 683, 388 and 387 (`-max_length 684`), 8 s |
| clock tree | fails in `flow/post_cts.tcl` (`STA-0447`) | not run, same hook |
| clock tree, scratch hook | reorder and hold cells pass, then the flow's repair fails after 25 min (`DPL-0036`) | not run |
| routing, final, judge | only in a scratch run without the flow's repair: 0 routing violations, judge 7 of 7 | not run |

The longest stock chain holds 684 flops, against ceil(F/N) + 1 = 537 for the
balance bar. The stock stitcher keeps the two domains apart, and before the
tree `test_clk` reaches the parse domain only (the Header parser test block,
Constraints), so its chain report shows the clocks `clk,test_clk` and
`clk_class`.

## What the clutha stitch made of the block

No flop was left out, so the divided clock and all 21 clock gates passed the
classifier, and the flow's count check (`FLW 955`) held. The 8 synchroniser
and 8 register flops were kept out. The stitch found four partitions:

| partition | flops |
|---|---|
| `clk_fall` | 1 (`phase_q`) |
| `clk_rise` | 774 |
| `u_header_parser.divider_q_fall` | 145 (`u_classifier.result_*`) |
| `u_header_parser.divider_q_rise` | 1,222 (the gated settings registers included) |

The synthesised netlist holds 146 falling-edge flops (`$_DFF_NN0_`), and the
stitch put every one of them into a falling partition. The reduced block has
145 falling result flops rather than the full block's 161, because synthesis
keeps 13 of the 16 `result_flags` bits without IPv6 and 6 of the 16
`result_l4_offset` bits (why the offset loses 10 was not looked into). The
class domain takes its name from the divider's output net, since the clock
mux's functional input is a register and not a port. The Block bring-up guide (Clocks, gates and resets)
describes only port and test-clock names.

Chain 0 carries all four partitions in the required order, with one latch at
each crossing:

```
chain  segment  launch                          receive                         latch              cell
0      1        clk_fall                        u_header_parser.divider_q_fall  clutha_lockup_0_1  sg13g2_dllrq_1
0      2        u_header_parser.divider_q_fall  clk_rise                        clutha_lockup_0_2  sg13g2_dlhq_1
0      3        clk_rise                        u_header_parser.divider_q_rise  clutha_lockup_0_3  sg13g2_dllrq_1
```

After the tree, with the scratch hook, the reorder moved 514 links and 4 flops
between chains, cut its predicted hold cells from 100 to 59 and lengthened
the estimated scan wire from 36,295.7 to 36,358.3 um. Holdfix timed 2,149
links at both corners and added 2 `sg13g2_buf_1`, both on links from scan-in
ports, and left no hold path. The shift-mode SDC therefore passes `test_clk`
through both clock muxes, the gates and the divided tree as the timing export
needs.

## Blockers

1. **`flow/post_cts.tcl` names the packet buffer's clocks.** The stage stops
   at `unset_path_exceptions -from [get_clocks {clk_ing clk_core clk_eg}]`
   with `STA-0447`. Its list of functional inputs also has to equal the to-list
   of the block's flow SDC, and the parser's list adds the clock gates' `GATE`
   pins. A scratch copy with `{clk clk_class}` and the `GATE` pins removed the
   three pin-list exceptions (a `write_sdc` before the unset held seven
   exceptions, after it the four on the resets and the register clock), and
   the flow SDC then read in 8 s. The hook needs to take the clocks and the
   pins from the block, for example from variables
   that the flow SDC sets when it makes the two exceptions, so that no clock or
   pin selection is written into `flow/`. Whether the packet buffer's list
   without the `GATE` pins would also have removed the parser's exception was
   not tried.
2. **The divided clock's tree is not balanced against the parse clock's.**
   The class tree starts at the output of `divider_q`, which hangs on the
   parse tree, so every class flop is clocked about 2.4 ns after the parse
   flops. The Header parser test block (Clock domains and rates) times the
   record FIFO between the two domains as synchronous paths, and they miss hold by up to 2.06 ns at the fast corner.
   From a scratch session on the stitched database with the tree built:

   ```
   Startpoint: u_header_parser.u_record_fifo.slots[1][151]$_DFFE_PP_ (clocked by clk)
   Endpoint: u_header_parser.u_classifier.hold_vlan[15]$_DFFE_PN0P_ (clocked by clk_class)
      1.196   ^ u_header_parser.u_record_fifo.slots[1][151]$_DFFE_PP_/CLK
      1.309   ^ u_header_parser.divider_q$_DFF_PN0_/CLK
      2.060   ^ u_header_parser.divider_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      2.609   ^ u_header_parser.u_clock_mux_class.u_mux/X (sg13g2_mux2_2)
      3.688   ^ u_header_parser.u_classifier.hold_vlan[15]$_DFFE_PN0P_/CLK
     -1.808   slack (VIOLATED)     (slow corner; -2.062 at the fast corner)
   ```

   The flow's repair found 2,528 hold endpoints, inserted 1,249 hold buffers
   and then stopped in detailed placement with `DPL-0036` on 303 instances,
   25 minutes into the stage. The tree builder balances each clock alone, and
   the flow has no place for a block's own step between the tree and the
   repair. This needs a decision on the block's side (a divided clock that the
   tree builder can balance with its master, such as a clock gate on the parse
   tree with a combinational generated clock, or hand balancing of the two
   trees after the tree), and, for hand balancing, a block hook in
   `flow/post_cts.tcl` ahead of `repair_timing_helper`. Part of the fast
   corner's figure may be the multi-corner session's latency up to the
   divider, which sign-off, one corner at a time, would not show. That was not
   checked.
3. **The 15 ns placeholder period is far below the reduced RTL's speed.** The
   worst functional setup path after the tree, at the slow corner, runs from
   `in_sop` to `u_record_fifo.slots[0][181]`, arrives at 32.677 ns and has
   -17.011 ns of slack. The flow's repair took it to -7.530 ns in 2,100
   iterations (658 buffers inserted, 575 cells resized) and left 1,596
   endpoints failing. The period search that the Header parser test block
   (Constraints) calls for has to come first, or every clock-tree run spends
   most of its time in repair. The period is read from `PARSE_PERIOD` in the
   environment, which is not one of the flow's variables, so whether the stage
   keys see a change of it was not checked. Setting it in the block's `.mk`
   file would make that certain.
4. **The result ports miss their budget by a small amount.** The falling-edge
   result flops reach `res_tcp_flags[3]` with -0.417 ns of setup slack at the
   slow corner against the flow SDC's output delay of 0.3 of the divided
   period, measured from the class tree's mean arrival. This follows from
   blocker 2 and the period, and was not looked into further.

The flow's other block limits were not hit on this block. The setup has one
`register` record (`FLW 941`), and no flop was left out (`FLW 955`).

## Scratch run without the flow's repair

To learn whether the later stages and the judge serve the parser, the clutha
variant was run once more with a scratch copy of the hook that also skips
`repair_timing_helper`, and with `SKIP_INCREMENTAL_REPAIR = 1`, both passed
to make in `MAKEFLAGS`. Functional timing in this run is not repaired and means
nothing. The clock tree with reorder and hold cells took 35 s and gave the same
change lists as before (fingerprints `2bcb9b09e7373a0e` and
`d4b9838953efdfbe`), and global routing took 85 s with 138 antenna diodes at
the SRAM pins.

Detailed routing took 2,140 s, one antenna repair included, and ended with
0 violations. The judge (`flow/judge_block.sh header_parser_reduced clutha`)
passed all seven checks on that final database:

```
judge_block: trace passed: clutha: trace: every chain traces and matches the SCANDEF
judge_block: flush passed: FLUSH PASS
judge_block: equiv passed: EQUIV PASS
judge: 7 passed, 0 failed
```

| figure | value |
|---|---|
| chains traced, flops (latches) | 535 (3), 536, 536, 535 |
| flush | 600 bits a chain, no mismatch, no inversion |
| scan wirelength, routed | 36,761.97 um |
| dont-touch and register flops kept | 16 flagged in the final database, scan enable gained 2,142 loads |

So the engine, the Tcl layer, the flush with its model of `sg13g2_slgcp_1`, the
equivalence check and the other judges serve a block with a divided clock,
clock gates and falling-edge flops in both domains. These figures hold only for
a netlist that the flow's repair did not touch, and no hold buffer of the
repair sits on a chain link here.

## Checks of the configuration

The two checks in the configuration's scripts were each run once on a bad
input in a scratch session on the floorplan database. A copy of `pins.tcl`
without `res_*` stopped with `FLW-0911 pin constraints cover 116 of 275
ports`, and `macros.tcl` with a halo of 200 um stopped with `FLW-0922 2 SRAMs
do not fit in one row of the core`. The unchanged `pins.tcl` passed.

## Not run or not checked

* The stock variant after the stitch, and so any baseline figure. Its
  clock-tree stage would stop in the same hook.
* Sign-off and shift-mode timing (`flow/shift_timing.sh`). No sign-off
  configuration was written, because no database came from the project's
  flow, and the scratch database has unrepaired functional timing.
* The full-size parser, its floorplan and its period.
* Whether the hold misses of blocker 2 stand at sign-off with one corner a
  session.
* Any change to the block's SDCs, setups or RTL.
