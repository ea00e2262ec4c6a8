# Header parser: baseline and rerun noise

## Third freeze

The block was unfrozen at 9021c73 for one change to its clock-tree stage. The
second freeze's baseline failed sign-off's shift-mode port skew of `test_clk`
(0.764 ns against 0.6 ns) and its output hold at `in_ready` (-0.351 ns),
because the tree builder had balanced the parse and class branches under
`clk` with 14 `delaybuf_*_clk` buffers (`sg13g2_buf_16`) in front of the
parse-clock mux's functional input and none in front of its test input. The
post-tree hook now copies those buffers, in order and in place, in front of
the test input (`flow/balance_test_clocks.tcl`). On the second freeze's
placement, in OpenROAD with placement parasitics at the slow corner alone,
the parse registers' latency in shift mode went from 1.464 to 1.815 ns to
2.787 to 3.277 ns, the same as their latency from `clk` (2.786 to
3.277 ns). The class registers keep 3.98 to 4.63 ns in both modes. The shared
placement, the synthesis and the stitches are not touched.

A second change, to the hook after global route, came from tracing the second
freeze's rerun spread (1.354 ns at the slow corner). The first rerun's worst
path lost 3.1 ns through one net, `_28441_` from `_39985_`, which the third and
last electrical pass of `flow/post_grt.tcl` had detoured. That pass buffered
two other violators, detailed placement moved the net's sink `_39997_` by
6.24 um, and the incremental route took the 351 um net over 1,771 um (1,315 um
after detailed routing, 311.5 fF and 4.0 ns of slew at sign-off). The hook's
passes were spent, so nothing repaired it, and the path stood at -1.564 ns in
the stage's own estimate. A replay of the stage from the rerun's clock-tree
database matched the original figure for figure. With six passes the fourth
mended the net and the fifth ended clean, but the estimate still ended at
-0.226 ns. The hook now allows six passes and, where the reroutes leave setup
below zero, repairs setup with the stage's margins and then slew and load
again. The trio built at da3387a was stopped in global routing for this
change, and the new trio reuses its placement and clock-tree stages, whose
keys are unchanged.

The baseline and its two reruns were then built from a clean checkout of
d64e444 with

    make full-header_parser NOISE=1 VARIANTS="stock stock_r1 stock_r2"

The shared placement has the same SHA-256 as in both earlier freezes
(`af1e99df`). Sign-off ran in full but for the bench groups on the baseline
and for timing on the reruns.

| figure | baseline | rerun 1 | rerun 2 | spread | bar |
|---|---|---|---|---|---|
| functional setup, slow (ns) | 1.7619 | 1.5861 | 1.5863 | 0.1758 | 1.5861 |
| functional setup, typical (ns) | 4.5199 | 4.5541 | 4.5674 | 0.0475 | 4.4724 |
| functional setup, fast (ns) | 4.8582 | 4.8824 | 4.8873 | 0.0291 | 4.8291 |
| functional hold, slow / typical / fast (ns) | 0.141 / 0.056 / 0.022 | 0.191 / 0.090 / 0.033 | 0.149 / 0.079 / 0.025 | | |
| shift setup, slow (ns) | 2.284 | 2.352 | 1.841 | | |
| shift hold, slow / typical / fast (ns) | 0.053 / -0.028 / -0.111 | 0.030 / -0.034 / -0.107 | 0.123 / 0.014 / -0.079 | | |
| shift port skew of `test_clk`, slow (ns; at most 0.6) | 0.362 | 0.348 | 0.285 | | |
| clock skew (ns) | 0.550 | 0.535 | 0.444 | | |

The setup repair after the electrical passes ran on the baseline alone, whose
worst slack at the final global routes was -0.409 ns after two passes (the
reruns ended at +0.306 and +0.064 ns) and +0.435 ns after it. The slow
corner's spread fell from 1.354 to 0.176 ns. The electrical check passes on
all three, the first rerun's detoured net included.

| baseline figure | value |
|---|---|
| standard-cell area (um2) | 558,229 |
| placed cells | 33,448 |
| signal wirelength (um) | 2,453,022 |
| DRC violations (router and KLayout deck) | 0 |
| hold cells on chain links, from the flow's repair | 29 (473.6 um2) |
| other hold cells from the flow's repair | 495 (8,083.2 um2) |
| scan wirelength, routed (um) | 115,992 |
| power, workload (mW) | 6.95 |
| IR drop | 0.041% |

In shift mode the parse registers now see `test_clk` at about the mean
(`phase_q` 0.362 ns above the mean of 2.859 ns at the slow corner, the
largest), so the port skew and the output hold at `in_ready` pass. In
functional mode sign-off's means of `clk` and `clk_class` are 2.965 and
2.784 ns at the slow corner. The baseline misses shift hold on up to four
links from scan-in ports into parse registers (`scan_in[11]` to
`u_record_fifo.slots[0][184]` at -0.111 ns at the fast corner, -0.028 ns at
the typical one). That is the stock flow's result: the flow SDC defines
`test_clk_class` on the divider's gate, so its mean of `test_clk` covers the
parse registers alone, while sign-off's shift SDC takes the mean over every
register, and the flow's repair sees these links easier than sign-off does.
Slack fails only on those links, and the clocks check only on its stale
pending row. Size, structure, placement, antenna, grid, crossings, both
equivalence checks, routing, macros, parasitics, corners, LVS, DRC, power,
IR, electrical, SDC, constrained and exceptions pass. The judge fails balance
(339 flops in the longest chain, bar 316, as before) and the flush's position check,
on chains 3 and 7, and passes equivalence, undriven inputs, scan wirelength, the kept-flops
check and the exceptions proof.

## Second freeze

The block was frozen again after the electrical repair on the final global
routes and the clustered clock inverters (run record "Header parser:
electrical repair after global route"). The baseline and its two reruns were
built from a clean checkout of 2318ed9 with

    make full-header_parser NOISE=1 VARIANTS="stock stock_r1 stock_r2"

The shared placement (`3_place.odb`) has the same SHA-256 as in the first
freeze, so only the stages from the clock tree on were built anew. Sign-off ran
in full but for the bench groups on the baseline and for timing on the reruns.

| figure | baseline | rerun 1 | rerun 2 | spread | bar |
|---|---|---|---|---|---|
| functional setup, slow (ns) | 1.6045 | 0.2831 | 1.6376 | 1.3545 | 0.2500 |
| functional setup, typical (ns) | 4.5864 | 4.5575 | 4.5627 | 0.0289 | 4.5575 |
| functional setup, fast (ns) | 4.9011 | 4.8858 | 4.8911 | 0.0153 | 4.8858 |
| functional hold, slow / typical / fast (ns) | 0.166 / 0.078 / 0.031 | 0.203 / 0.093 / 0.043 | 0.170 / 0.071 / 0.025 | | |
| shift setup, slow (ns) | 2.469 | 2.510 | 2.646 | | |
| shift output hold at `in_ready`, slow (ns) | -0.351 | -0.382 | -0.352 | | |

Each bar is the baseline's figure less the spread. The worst slow-corner
path of the baseline runs from `in_sop` to `u_record_fifo.slots[0][374]`, and
that of the first rerun from `u_record_fifo.slots[1][323]` to
`u_classifier.hits[31]`. At the typical and fast corners the worst figure is
the output path from `phase_q` to a scan-out port.

| baseline figure | value |
|---|---|
| standard-cell area (um2) | 556,767 |
| placed cells | 33,364 |
| signal wirelength (um) | 2,431,098 |
| DRC violations (router and KLayout deck) | 0 |
| hold cells on chain links, from the flow's repair | 47 (767.5 um2) |
| other hold cells from the flow's repair | 483 (7,887.2 um2) |
| scan wirelength, routed (um) | 115,866 |
| power, workload (mW) | 6.81 |
| IR drop | 0.035% |

Sign-off's electrical check now passes on the baseline and on the second
rerun at every corner. On the first rerun one net keeps 4.0 ns of slew and
311.5 fF, the one that the repair after global route left there. The clocks
check passes the clock slew (worst 138.6 ps against 150 ps at the typical
corner, where sign-off judges it) and fails only the shift-mode port skew of `test_clk`
(0.764 ns against 0.6 ns), now at the parse-clock registers, which the test
clock reaches early. Slack fails only the shift-mode output hold at `in_ready`
(-0.351 ns), for the same reason. Size, structure, placement, antenna, grid,
crossings, both equivalence checks, routing, macros, parasitics, corners, LVS,
DRC, power, IR, SDC, constrained and exceptions pass. The electrical and
clocks checks also reported their pending rows of the first freeze as stale,
and those rows were removed. The judge fails balance (339 flops in the
longest chain, bar 316) and the flush's position check on chains 3 and 7, as
in the first freeze. The kept-flops check of that checkout failed on the same
swap of `_37774_` as before; the check at bcc66d1, which accepts a swap of like
inputs, passes on the same databases.

## First freeze

The header parser was frozen at a 28 ns parse clock with the stock baseline and
two rerun-noise variants from one shared placement. The baseline is the 28 ns
point of the period search's third round (run record "Header parser period
search"), built from a clean checkout of 14cf0fe with

    make period-search BLOCK=header_parser SEARCH_VARIABLE=PARSE_PERIOD SEARCH_STAGE=final PERIODS="28 30 32 34"

The reruns were started in the same folder with the same make variables, so
that every shared stage was up to date and each rerun branched from the
baseline's placement (the same SHA-256 for the placed database and all three
branches):

    MAKEFLAGS=" -- BLOCK=header_parser PERIODS=28\ 30\ 32\ 34 SEARCH_STAGE=final SEARCH_VARIABLE=PARSE_PERIOD" \
      RUN_BLOCK_WORK=build/header_parser-search/PARSE_PERIOD-28 \
      RUN_BLOCK_CONFIG=build/header_parser-search/PARSE_PERIOD-28/header_parser.mk \
      NUM_CORES=5 bash flow/run_block.sh header_parser stock_r1

The flow files that those stages read are the same at 14cf0fe and at the freeze
commit, and the wrapper configuration sets the period that the freeze commit
writes into `header_parser.mk`. Sign-off ran from the freeze commit's
configuration on those databases, in full but for the bench groups for the
baseline and for timing alone for the reruns. The manifest of the frozen
sources and settings is `tests/cases/header_parser/FREEZE.md`.

### Stock stitcher

    stitch_stock: clk has 1356 scan flops, 4 chains of at most 339
    stitch_stock: clk_class has 2423 scan flops, 8 chains of at most 339
    stitch_stock: 3779 scan flops, -max_length 339 gives 12 chains

With F = 3,779 and N = 12 the balance bar is ceil(F/N) + 1 = 316 flops, and the
longest stock chain has 339. The independent judge fails the stock chains on
balance, and the flush's position check fails on chain 3 and chain 7, where
the stock stitcher puts falling-edge flops after rising ones. The check that
dont-touch and register flops keep their connections fails on one gate,
`_37774_`, whose `A` and `B` inputs from `u_tcr.in_hold` and `u_tcr.out_hold`
the flow's timing repair swapped. Trace, equivalence with the pre-stitch
netlist, undriven inputs and scan wirelength pass.

### Baseline figures

| figure | baseline |
|---|---|
| functional setup, slow / typical / fast (ns) | 1.439 / 4.568 / 4.889 |
| functional hold, slow / typical / fast (ns) | 0.129 / 0.054 / 0.015 |
| shift setup, slow (ns) | 1.834 |
| shift hold, slow / typical / fast (ns) | -0.331 / -0.215 / -0.136 (output hold at `in_ready`) |
| standard-cell area (um2) | 558,048 |
| placed cells | 33,516 |
| signal wirelength (um) | 2,473,857 |
| DRC violations (router and KLayout deck) | 0 |
| hold cells on chain links, from the flow's repair | 48 (783.8 um2) |
| scan wirelength, routed (um) | 115,480 |
| other hold cells from the flow's repair | 479 (7,821.9 um2) |
| power, workload (mW) | 6.95 |
| IR drop | 0.038% |

The worst slow-corner path runs from `in_sop` to
`u_record_fifo.slots[1][374]`. At typical and fast the worst functional figure
is the output path from `phase_q`, the last flop of stock chain 3, to
`scan_out[3]`.

Sign-off passes size, structure, placement, antenna, grid, crossings,
equivalence with the synthesised netlist and with the RTL, routing, macros,
parasitics, corners, LVS, DRC, power, IR, SDC, constrained and exceptions, and
fails slack (shift-mode output hold), clocks and electrical, as every search
point does (known issue 20).

### Rerun noise

The reruns differ from the baseline only in the rotation of the chains over
the scan port pairs. Sign-off's timing group, extracted:

| figure | baseline | rerun 1 | rerun 2 | spread |
|---|---|---|---|---|
| functional setup, slow (ns) | 1.4394 | 0.3853 | 0.9541 | 1.0541 |
| functional setup, typical (ns) | 4.5677 | 4.5677 | 4.5121 | 0.0556 |
| functional setup, fast (ns) | 4.8889 | 4.8916 | 4.8443 | 0.0473 |
| functional hold, fast (ns) | 0.0154 | 0.0162 | 0.0213 | 0.0059 |
| shift hold, slow (ns) | -0.331 | -0.406 | -0.357 | |
| hold cells on chain links from the repair | 48 (783.8 um2) | 51 (832.8 um2) | 49 (800.2 um2) | |
| electrical, slow corner: slews, loads over | 27, 8 | 17, 6 | 12, 2 | |

The slow corner's spread is large. The baseline and the first rerun share the
worst path (`in_sop` to `u_record_fifo.slots[1][374]`), which the first rerun
ends 1.05 ns lower, and the second rerun ends on a path from the record FIFO
to a statistics counter. Both paths pass the nets that the detailed router
detours (known issue 20), so a different chain order moves them by a
nanosecond.

The bars for a variant on this placement are therefore the baseline less the
spread: 0.3853, 4.5121 and 4.8416 ns for functional setup at the slow, typical
and fast corners, and the longest chain at most 316 flops.
