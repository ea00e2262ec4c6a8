# Packet buffer second revision: baseline and rerun noise

The second revision was frozen with the stock baseline and two rerun-noise
variants built from one shared placement, on a clean checkout of 246b975:

    VARIANTS="stock stock_r1 stock_r2" FULL_CORES=9 make full-packet_buffer_r2

The three variants ran side by side on 3 cores each, from 05:24 to 06:20, while
the header parser's reduced runs shared the machine. Sign-off then ran the
baseline in full but for the bench groups and the reruns for timing alone. The
reruns differ from the baseline only in the rotation of the chains over the
scan port pairs. The manifest of the frozen sources and settings is
`tests/cases/packet_buffer_r2/FREEZE.md`.

## Stock stitcher

The stock stitcher saw three clocks and was given `-max_length 402`:

```
stitch_stock: clk_core has 2543 scan flops, 7 chains of at most 402
stitch_stock: clk_ing has 2408 scan flops, 6 chains of at most 402
stitch_stock: clk_tx has 1131 scan flops, 3 chains of at most 402
stitch_stock: 6082 scan flops, -max_length 402 gives 16 chains
```

With F = 6,082 and N = 16 the balance bar is ceil(F/N) + 1 = 382 flops, so
the stock chains are 20 flops over it. As on the first revision, three stock
chains put falling-edge flops after rising ones and lose a bit in the flush
(`scan_in[11]`, `[13]` and `[14]`), which is a property of the stock stitcher.

## Figures

| figure | stock | stock_r1 | stock_r2 |
|---|---|---|---|
| functional setup, slow corner (ns) | -0.716 | -0.905 | -0.827 |
| functional setup, typical corner (ns) | 2.361 | 2.357 | 2.358 |
| functional setup, fast corner (ns) | 2.532 | 2.526 | 2.529 |
| functional hold, fast corner (ns) | 0.049 | 0.049 | 0.049 |
| shift setup, slow corner (ns) | 3.290 | 3.282 | 3.307 |
| shift hold, fast corner (ns) | 0.049 | 0.049 | 0.049 |
| standard-cell area (um2) | 798,412 | not signed off | not signed off |
| router and KLayout DRC violations | 0 and 0 | not signed off | not signed off |
| electrical check | pass | one SRAM output load over (64.01 fF, at most 64) | pass |
| hold cells on chain links | 7 (114.3 um2) | | |
| scan wirelength (um) | 211,838 | | |
| power, IR drop | 28.39 mW, 0.076% | | |

The rerun noise is the spread of each corner's functional setup over the three
runs: 0.189 ns at the slow corner, 0.005 ns at the typical corner and 0.006 ns
at the fast corner. A variant of this revision meets the functional bar when
its setup slack is at least -0.905 ns at the slow corner, 2.357 ns at the
typical corner and 2.526 ns at the fast corner.

The worst slow-corner path in all three runs is the one that limits the first
revision, from `u_ingress_fifo.read_bin[0]` to `u_core.write_pointer[42]`:

```
fail setup/func/slow_1p08V_125C: -0.71582 ns (at least 0), u_ingress_fifo.read_bin[0]$_DFFE_PN0P_/Q to u_core.write_pointer[42]$_DFFE_PN0P_/D; 71 of 12548 endpoints miss, by 19.46 ns in all
```

The second revision keeps the first revision's periods (28, 23 and 15 ns), as
the block's team would, and the ninth queue's descriptor logic makes that path
0.43 ns worse than the first revision's baseline (-0.283 ns). It is not eased.

## Checks

The baseline passes sign-off's size, structure, antenna, placement,
equivalence, crossings, grid, LVS, macros, parasitics, electrical, corners,
routing, clocks, constrained, exceptions, SDC, power, IR, RTL and DRC checks,
and fails slack at the slow corner. The judge's equivalence, undriven-input,
scan-wirelength and kept checks pass. Its balance and flush fail as stated
above. The electrical check passes on the baseline with the first revision's
margins (`SLEW_MARGIN = 20`, `CAP_MARGIN = 20`), and one rerun puts one SRAM
output 0.01 fF over its load limit, so the check is not stable across reruns.

## Not run

The bench groups of sign-off (bench, coverage, mutants, gate simulation) were
not run on this revision's baseline.
