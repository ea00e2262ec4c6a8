# Packet buffer clutha run

The clutha variant branches from the same placed database as the baseline. It
runs `clutha::stitch` on the placed database, the stock clock tree, then
`clutha::reorder` and `clutha::holdfix` before the flow's own repair, and the
stock flow through routing and fill. The figures below come from a clean
checkout of commit 22f8daa, built and judged with `make full BLOCK=packet_buffer`
beside the baseline and the noise reruns: `flow/judge_block.sh packet_buffer clutha`
and `signoff run signoff/packet_buffer.toml -D variant=clutha -D stitcher=clutha --only timing,layout,decks,logic`,
each in fresh processes.

The first clutha run, at d3fa7d5, missed the functional timing bar by
0.041 ns. The flow SDC then timed a chain link between `clk_eg` and `clk_ing`
under the functional clocks, and the flow's repair chased -6.7 ns there. That
was fixed in the flow SDC ("Packet buffer unfreeze"), and the rerun below
meets the bar.

## Stitch

F = 5,935 scan elements and N = 16 give L = ceil(5935 / 16) = 371, so fifteen
chains hold 371 flops and one holds 370. The engine left no flop out, kept the
88 dont-touch synchroniser flops and the 8 register flops as they were, and
mixed domains in two chains:

```
chain  segment  launch         receive        latch              cell
0      1        clk_eg_fall    clk_ing_fall   clutha_lockup_0_1  sg13g2_dllrq_1
0      2        clk_ing_fall   clk_core_rise  clutha_lockup_0_2  sg13g2_dlhq_1
0      3        clk_core_rise  clk_eg_rise    clutha_lockup_0_3  sg13g2_dllrq_1
3      1        clk_eg_rise    clk_ing_rise   clutha_lockup_3_1  sg13g2_dllrq_1
```

The five falling-edge flops (four in egress, one in ingress) open chain 0, so no
falling-edge flop follows a rising one. The stitch took 0.8 s in the engine
(rerun on the exported view) and 30 s with export, apply and legalisation. The
reorder took 1.0 s in the engine.

## Reorder and hold cells

```
scan wirelength estimate before (um)      114661.6
scan wirelength estimate after (um)       114340.8
predicted hold cells before               1
predicted hold cells after                0
links reconnected                         389
```

Shift hold at the fast corner has room on this block: the test clock's tree
spreads by less than the flops' clock-to-output delay on almost every link, so
the reorder mostly shortened wire. `clutha::holdfix` timed all 5,955 links in
OpenSTA and put a cell on the three below the 0.10 ns margin, all of them port
links (two behind a scan-in port buffer, one into a scan-out port). It left no
hold path.

| hold cells on chain links in the final database | clutha | stock |
|---|---|---|
| inserted by the engine | 3 (29.0 um2) | 0 |
| inserted by the flow's repair | 1 (16.3 um2) | 6 (98.0 um2) |

`flow/link_hold_cells.tcl` counts the engine's cell on the scan-out port link
apart (`clutha_other`), because a port is not a scan data pin. Both variants'
repair also adds 32 hold cells off the chains (522.5 um2).

## Judge

| check | clutha | stock |
|---|---|---|
| `clutha trace` in a fresh process | every chain traces and matches the SCANDEF | no SCANDEF of the engine's |
| chain judge (own flop count, balance) | pass: 371 to 370 flops, bound 372 | fail: 343 to 399 flops |
| flush, 16 chains at once, with position check | pass: 0 mismatches over 5,935 flops | 3 chains lose a bit |
| equivalence with the pre-stitch netlist, scan enable 0 | pass | pass |
| undriven cell inputs | none | none |
| scan wirelength, routed, per link | 108,046 um | 205,490 um |
| scan-enable tree (apart) | 109,808 um | 111,586 um |

Scan wirelength is 47% below the stock stitcher's on the same placement. Both
figures include the legs from the scan ports, which `pins.tcl` puts near two
corners of the die, to the chains' ends (the long straight lines in the
picture).

## Sign-off

Sign-off figures, extracted, with a 5% derate (slack in ns):

| mode | corner | clutha setup | clutha hold | stock setup | stock hold |
|---|---|---|---|---|---|
| functional | slow | -0.347 | 0.198 | -0.283 | 0.198 |
| functional | typical | 2.325 | 0.107 | 2.346 | 0.103 |
| functional | fast | 2.509 | 0.049 | 2.519 | 0.046 |
| shift | slow | 0.000 (latch) | 0.206 | 3.393 | 0.204 |
| shift | typical | 0.000 (latch) | 0.110 | 3.555 | 0.110 |
| shift | fast | 0.000 (latch) | 0.055 | 3.666 | 0.056 |

Shift mode has no violation at any corner. Its smallest setup slack is the
lockup latches', which borrow time and so report exactly 0 (for example
`u_ingress.error_strobe_q` to `clutha_lockup_0_2`). The functional figures at
the typical and fast corners come from the timing-only sign-off described
below.

The latches hid the functional margin at the typical and fast corners. The
functional SDC now bounds their D pins as it bounds scan data pins (see
"Packet buffer unfreeze"), and a timing-only sign-off of both final databases
(`--only timing`, own `--out`) then gave:

| corner | clutha | stock | stock reruns' spread |
|---|---|---|---|
| typical | 2.325 ns | 2.346 ns | 0.008 ns |
| fast | 2.509 ns | 2.519 ns | 0.005 ns |

Every other figure stayed as it was, and the exceptions, sdc and constrained
checks passed. The worst path at both corners is `u_egress.frame_q` (falling
edge) to the `eg_frame` output port. Its clock arrives within 3 ps in both
variants, and its data path is 22 ps slower in the clutha variant, whose scan
link from `frame_q` runs farther and loads its `Q` net with 11 fF against 8 fF.
That is 0.021 and 0.010 ns below the baseline, beyond the spread of those
corners, with over 2.3 ns of slack left.

Functional setup misses at the slow corner on 28 endpoints, by 3.79 ns in all,
on the baseline's own egress path:

```
OPEN  slack        38 of 39 items passed, 227 s
        fail setup/func/slow_1p08V_125C: -0.34677 ns (at least 0), u_egress_fifo.read_bin[2]$_DFFE_PN0P_/Q to u_egress.deficit[84]$_DFF_PN0_/D; 28 of 12237 endpoints miss, by 3.789 ns in all
```

The baseline gives -0.283 ns on 19 endpoints and its reruns -0.385 ns (19) and
-0.387 ns (34), so the clutha variant lies 0.064 ns below the baseline, inside
the 0.104 ns rerun spread, and the functional timing bar is met. After the
clock tree the flow's repair now ends with no violation in this variant too:

| repair | clutha, first run | clutha, this run | stock |
|---|---|---|---|
| after the clock tree, final WNS | -6.745 ns (`u_ingress.error_strobe_q/SCD`) | 0.000 ns (`clutha_lockup_0_2/D`) | 0.169 ns |
| at global route, buffers inserted | 33 | 33 | 16 |
| at global route, final WNS | -6.373 ns | 0.000 ns | 0.085 ns |

At global route the repair still inserts 33 buffers against the baseline's 16
from the same start (-1.45 against -1.47 ns). The WNS that it reports stays at
0.000 from the lockup latch, which borrows time, so the log does not show how
far above zero the functional paths ended.

| figure | clutha | stock |
|---|---|---|
| standard-cell area (no fill, SRAMs apart) | 779,065 um2 (+0.01%) | 778,960 um2 |
| placed cells | 46,129 | 46,130 |
| signal wirelength | 2,167,752 um, 318,789 vias | 2,266,259 um, 322,201 vias |
| detailed-router violations | 0 | 0 |
| DRC (kit deck, with the extra rules) | 0 | 0 |
| LVS | pass | pass |
| clock skew at typical | 0.561 ns | 0.524 ns |
| power, workload at the signed-off periods (typical) | 28.32 mW | 28.35 mW |
| static drop, VDD | 0.073% | 0.073% |

The electrical check fails on the same SRAM pins as in the baseline: two
input slews and two output loads at the slow corner. Sign-off's `equiv` and
`rtl` checks did not run in the first sign-off, for the reason given in the
baseline record. The second run at 5729453 passed both, and power and IR with
them, in the same times as the baseline's.

## Pictures

![Chains over the SRAMs](packet_buffer_clutha_chains.png)

![Placement](packet_buffer_clutha_placement.png)

The chain picture is drawn by `scripts/chain_png.py` from the design view after
the hold cells and the final SCANDEF, one colour a chain.

## Not checked

The function group of sign-off (bench, coverage, mutants, gate simulation) was
not run on the full block. The flush is zero-delay, so shift timing rests on
sign-off's shift mode.
