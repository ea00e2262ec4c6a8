# Packet buffer: both revisions laid out again after the egress retire fix

The egress retire fix (8b3038c) changed `pb_egress.sv` and `pb_transmit.sv`,
so both revisions of the packet buffer were synthesised, placed and routed
again. `make full-packet_buffer` and `make full-packet_buffer_r2` ran side by
side from one clean checkout of 8b3038c with an empty build folder, on 15 cores
shared with other work, and the two rerun-noise variants of each baseline ran
beside them with `flow/run_block.sh` and were signed off for timing. Each block
took about 3 h 15 min with its sign-off.

The new shared placements are `95b5f549...` (first revision) and
`098221f8...` (second revision). The fix adds one flop to each scheduler, so
F is 5,936 and 6,083. The engine, the Tcl layer and every flow script are
those of release 2.0 apart from the dont-touch marks from the RTL and the hold
repair after routing that keeps the other nets, which ran at full size here for
the first time. The hold repair after routing timed 5,956 and 6,103 chain links
on each clutha variant in 50 to 53 s, found none below its 0.02 ns margin and
added no cell.

![Placement of the first revision's baseline](packet_buffer_relayout_placement.png)

![Placement of the second revision's baseline](packet_buffer_r2_relayout_placement.png)

## Baseline and rerun noise

| figure | first revision: baseline / rerun 1 / rerun 2 | second revision: baseline / rerun 1 / rerun 2 |
|---|---|---|
| functional setup, slow (ns) | -1.082 / -0.787 / -0.769 | -1.258 / -1.138 / -1.186 |
| functional setup, typical (ns) | 2.347 / 2.346 / 2.356 | 2.334 / 2.334 / 2.333 |
| functional setup, fast (ns) | 2.522 / 2.522 / 2.526 | 2.512 / 2.512 / 2.511 |
| bar (worst of the three), slow / typical / fast | -1.082 / 2.346 / 2.522 | -1.258 / 2.333 / 2.511 |

The first revision's baseline is worse than its reruns by 0.3 ns at the slow
corner, on paths from the request and ingress FIFOs into
`u_core.descriptor_write` through the repair's fanout buffers:

```
stock:    -1.0818 ns, u_request_fifo.storage[0][0]$_DFFE_PP_/Q to u_core.descriptor_write[13]$_DFFE_PN0P_/D; 67 of 12235 endpoints miss
stock_r1: -0.78682 ns, u_request_fifo.storage[2][1]$_DFFE_PP_/Q to u_core.descriptor_write[13]$_DFFE_PN0P_/D; 51 of 12235 endpoints miss
```

## Figures

| figure | first revision: stock / clutha / noreorder | second revision: stock / clutha / noreorder |
|---|---|---|
| functional setup, slow (ns) | -1.082 / -0.197 / -0.672 | -1.258 / **-1.521** / **-1.426** |
| functional setup, typical (ns) | 2.347 / 2.356 / 2.356 | 2.334 / 2.338 / 2.339 |
| functional setup, fast (ns) | 2.522 / 2.527 / 2.527 | 2.512 / 2.515 / 2.517 |
| functional hold, fast (ns) | 0.049 / 0.049 / 0.049 | 0.059 / 0.061 / 0.062 |
| shift hold, fast (ns) | 0.015 / 0.022 / 0.018 | 0.059 / 0.054 / 0.054 |
| longest chain (bound) | 399 / 371 / 371 (372) | 402 / 381 / 381 (382) |
| hold cells on chain links | 6 / 4 / 4 | 7 / 7 / 7 |
| their area (um2) | 98.0 / 65.3 / 65.3 | 114.3 / 114.3 / 114.3 |
| cell area (um2) | 779,677 / 779,869 / 779,804 | 798,855 / 799,098 / 799,056 |
| scan wirelength (um) | 208,028 / 108,495 / 108,986 | 210,515 / 110,459 / 110,964 |
| power (mW) | 28.47 / 28.45 / not run | 28.43 / 28.41 / not run |

Every bar is met on the first revision. On the second, clutha misses the slow
corner by 0.263 ns and the stitch without the reorder by 0.168 ns, on the
write-pointer path of known issue 3:

```
clutha:           -1.5209 ns, u_request_fifo.storage[1][0]$_DFFE_PP_/Q to u_core.write_pointer[3]$_DFFE_PN0P_/D; 136 of 12554 endpoints miss
clutha_noreorder: -1.4265 ns, u_request_fifo.storage[1][0]$_DFFE_PP_/Q to u_core.write_pointer[3]$_DFFE_PN0P_/D; 131 of 12554 endpoints miss
```

No attempt on it was made in this run; its cause was not traced again.

## Judge and sign-off

The judge passed all eight checks on both clutha variants of each block, and
the baselines failed balance and the flush as the stock stitcher does. The
baseline and the clutha variant of each block ran sign-off's timing, layout,
decks, logic, function and project groups with the testbench of 8b3038c, and
passed all but these:

| run | open | failed |
|---|---|---|
| first revision, stock and clutha | slack, electrical | record |
| second revision, stock and clutha | slack | electrical, record |

Electrical fails on SRAM pin slew at the slow corner in every run of both
blocks (`u_core.gen_descriptor[2].u_ram`, 0.62 to 0.78 ns against 0.595 ns),
and on the second revision also on one SRAM output's load in two runs (up to
65.43 fF against 64 fF). The record check failed because runs/signoff.csv had
no rows for these runs, which `scripts/record/record_figures.py` then wrote.
DRC passed with 0 violations (router and KLayout deck), and LVS, antenna,
equivalence, gate simulation and mutants passed.

## The new egress-reset cases on the final netlists

The `resets` test's egress-reset cases (657a2c5) came after 8b3038c, so the
checkout was brought to 7cd8cd4, which changes no file that a flow stage reads,
and sign-off's bench and gate simulation ran again on the same final
databases (`--only bench,gatesim`). Both passed on the baseline and the clutha
variant of each revision: 11 bench items and 8 gate simulations each, on the
synthesised and final netlists, with the `resets` test from three random
starts and from all ones. Each new case lost exactly two packets, for example
on the first revision's final clutha netlist:

```
resets: 2 of 20 stored packets lost: 1 2
resets: 2 of 6 stored packets lost: 22 23
resets: 2 of 5 stored packets lost: 29 30
resets: 2 of 12 stored packets lost: 33 34
```

## Not run

The noise reruns were signed off for timing only. The engine's run time per
step was not measured again, since the engine did not change. No attempt was
made on the second revision's slow-corner miss.
