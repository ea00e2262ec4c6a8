# Packet buffer: both revisions laid out again after the scheduler mend

The scheduler mend (38a84e8) lets a request issue at the edge at which its
predecessor retires, in `pb_egress.sv` and `pb_transmit.sv`, so both
revisions were synthesised, placed and routed again. Two runs shared the
machine (15 cores, load average 30 to 40):

- `make full-packet_buffer NOISE=1` and `make full-packet_buffer_r2 NOISE=1`
  side by side from a clean checkout of 38a84e8 with an empty build folder,
  `FULL_CORES=10` each, with the flow as before.
- `make full-packet_buffer_r2 NOISE=1` from a clean checkout of e7f536e, under
  `nice`, which gives the second revision's flow the wire RC fitted to
  sign-off's extraction. It started an hour later and finished first, since
  its routing converged faster.

The second revision's figures below come from the e7f536e run, which is now
its frozen layout. The first revision's come from the 38a84e8 run.

![Placement of the first revision's baseline](packet_buffer_mend_placement.png)

![Placement of the second revision's baseline, wire RC fitted to extraction](packet_buffer_r2_mend_placement.png)

## Why the second revision's flow changed

The slow-corner miss of the layout before (8b3038c, clutha at -1.521 against
a bar of -1.258 ns) was traced again in OpenROAD as sign-off times it (slow
Liberty, `func.sdc`, sign-off's slow SPEF), which reproduced sign-off's worst
slack of all five variants to within 0.001 ps. Clutha's worst path runs through
`_37922_`, an `sg13g2_o21ai_1` whose output net `_06332_` has six sinks over
501 um. In all three baseline runs the repair after the tree had put a
`sg13g2_buf_1` beside the driver and moved five sinks behind it; in both
clutha variants it had not.

| figure | baseline | clutha |
|---|---|---|
| load on `_06332_` | 25.9 fF, 2 sinks | 143.1 fF, 6 sinks |
| delay of `_37922_` | 0.53 ns | 1.85 ns |
| its output slew | 0.44 ns | 2.14 ns |

With the kit's wire RC the flow's estimate after the tree put that net at
105.6 fF and clutha's path at +0.017 ns, so the repair had nothing to fix
there. The kit gives Metal5 0.086 fF/um against the extracted 0.223 fF/um,
and the net has 165 um on Metal5. The two repairs took different paths from
the tenth iteration on, after clock trees that differ in 514 placements. With
every path through `_37922_/Y` set false, clutha's worst becomes -0.832 ns,
inside the bar. Coupling from clutha's scan-in legs added at most 0.29 ns (all
37 scan-only nets' coupling taken out of the SPEF).

The header parser's flow had met the same fault and uses the fitted RC (run
record "Wire RC correlation"), so the second revision's flow was given it too
(e7f536e), and the block was laid out with it beside the run with the kit's RC.
That run was started on this trace, before the kit's-RC run of 38a84e8 had
ended. The fitted RC changes the baseline too, which ends 1.97 ns better at
the slow corner than on the kit's RC, so the bar is harder, not easier.

## Baseline and rerun noise

| figure | first revision (kit RC): baseline / rerun 1 / rerun 2 | second revision (fitted RC): baseline / rerun 1 / rerun 2 |
|---|---|---|
| functional setup, slow (ns) | -0.563 / -0.214 / -0.794 | 1.064 / 1.142 / 1.248 |
| functional setup, typical (ns) | 2.340 / 2.330 / 2.334 | 2.256 / 2.276 / 2.269 |
| functional setup, fast (ns) | 2.515 / 2.510 / 2.513 | 2.473 / 2.483 / 2.480 |
| functional hold, fast (ns) | 0.055 / 0.054 / 0.055 | 0.049 / 0.048 / 0.048 |
| shift hold, fast (ns) | 0.002 / -0.042 / -0.046 | 0.049 / 0.048 / 0.048 |
| bar (worst of the three), slow / typical / fast / functional hold | -0.794 / 2.330 / 2.510 / 0.054 | 1.064 / 2.256 / 2.473 / 0.048 |

The shared placements are `63dbc4ea...` (first revision) and `0576977e...`
(second revision, fitted RC). F is 5,936 and 6,083 as before.

## Figures

| figure | first revision, kit RC: stock / clutha / noreorder | second revision, fitted RC: stock / clutha / noreorder |
|---|---|---|
| functional setup, slow (ns) | -0.563 / -0.114 / -0.445 | 1.064 / 1.177 / 1.170 |
| functional setup, typical (ns) | 2.340 / **2.297** / **2.301** | 2.256 / 2.322 / 2.324 |
| functional setup, fast (ns) | 2.515 / **2.491** / **2.494** | 2.473 / 2.507 / 2.508 |
| functional hold, fast (ns) | 0.055 / **0.051** / **0.050** | 0.049 / 0.0485 / 0.049 |
| shift hold, fast (ns) | 0.002 / 0.029 / 0.023 | 0.049 / 0.023 / 0.028 |
| longest chain (bound) | 399 / 371 / 371 (372) | 402 / 381 / 381 (382) |
| hold cells on chain links | 7 / 4 / 5 | 7 / 6 / 6 |
| their area (um2) | 114.3 / 56.3 / 72.6 | 114.3 / 98.0 / 98.0 |
| cell area (um2) | 779,395 / 779,218 / 779,245 | 802,193 / 802,261 / 802,146 |
| scan wirelength (um) | 203,939 / 106,833 / 107,219 | 213,329 / 110,220 / 110,323 |
| power (mW) | 28.50 / 28.42 / not run | 28.62 / 28.56 / not run |

Bold figures miss their bars. The second revision meets every bar. Its
slow-corner margin is 0.113 ns for clutha and 0.106 ns for the stitch without
the reorder. The first revision misses its typical and fast bars on the
output path from the falling-edge `u_egress.frame_q` to `eg_frame`:

```
stock:  2.3397 ns  frame_q/Q 8.36 fF, arrival 8.9684; required 11.3081 (reference u_egress.sent_octets[65], clock at 15.9580)
clutha: 2.2966 ns  frame_q/Q 12.39 fF, arrival 8.9837; required 11.2803 (reference u_egress.packet_octets[3], clock at 15.9303)
```

The port's output delay is set against the mean clock arrival of the egress
registers, which is 28 ps earlier in clutha's tree, and the scan link on
`frame_q`'s `Q` net adds 4 fF and 15 ps to the arrival. Its functional hold
at the fast corner is 3 ps below the worst of the baseline and its reruns.
No attempt was made on these misses in this run.

On the first revision the hold repair after routing found one link below its
0.02 ns margin in each clutha variant (0.012 ns at the fast corner, into
`u_egress_fifo.storage[15][35]` in clutha), and closed it with one cell in
one round with no routing, antenna or check_drc violation. The round rerouted
4 nets outside the repair in clutha and none in the stitch without the
reorder, and took 27 and 23 minutes while the machine was loaded. On the
second revision no link was below the margin.

## The second revision with the kit's RC

The 38a84e8 run also built the second revision with the kit's RC, as its
flow was before e7f536e. It was signed off for timing only, since it is not
the frozen layout. Its baseline ends at -0.907 ns at the slow corner and its
reruns at -0.994 and -0.824 ns, and clutha at -1.183 ns and the stitch
without the reorder at -1.190 ns, so clutha misses that layout's bar of
-0.994 ns by 0.189 ns, as it did on every layout with the kit's RC. Its
functional hold at the fast corner also falls to 0.007 ns against the
baseline's 0.049 ns. With the fitted RC every one of these is met.

The same trace on this layout (sign-off's worst slack reproduced to 0.000 ps
in all five variants) finds clutha's worst path from
`u_ingress_fifo.read_bin[0]` to `u_core.write_pointer[12]`, with the same
cells in every variant. Its Metal5 net `_06765_` (about 310 um in every
variant) carries 55.5 fF of coupling in clutha against 23.5 fF in the
baseline, 29.2 fF of it from `core_rst_n` and 21.5 fF from `_07226_` run
beside it at minimum spacing, and none from a scan-only net. Forcing
clutha's route through the other variants gives -0.850, -0.878 and
-0.518 ns in the baseline and its reruns. After the tree, on the kit's RC,
the flow estimated that route at +0.048 ns in clutha and +0.194 ns in the
baseline, so its repair left it, and the detailed router's neighbours then
decided the figure. On the fitted RC the same final database estimates it at
-3.54 ns, which is why the repair in the e7f536e run buffered such paths well
clear of the limit.

## Judge and sign-off

The judge passed all eight checks (trace, chain judge, flush, equivalence,
undriven inputs, scan wirelength, dont-touch and register flops kept, shift
exceptions) on both clutha variants of each block, and the baselines failed
balance and the flush as the stock stitcher does. The baseline and the clutha
variant of each block ran sign-off's timing, layout, decks, logic, function
and project groups with the testbench of their commit, which has no rate
cases yet, and passed all but these:

| run | open | failed |
|---|---|---|
| first revision (38a84e8), stock and clutha | slack, electrical | record |
| second revision (e7f536e), stock | | slack, electrical, record |
| second revision (e7f536e), clutha | electrical | slack, record |

DRC passed with 0 violations (router and KLayout deck), and LVS, antenna,
equivalence, gate simulation and mutants passed. On the second revision the
slack and electrical failures came from the pending list of e7f536e, which
still listed the kit's-RC misses for every variant:

```
nothing fails under the pending row packet_buffer_r2-stock*:slack:setup/func/slow_1p08V_125C: remove the row
nothing fails under the pending row packet_buffer_r2:electrical: remove the row
```

With the present `signoff/pending`, sign-off's timing group ran again on the
second revision's baseline and clutha variant: 8 of 8 checks pass on the
baseline, and on clutha 7 pass and electrical stays open on
`u_core.gen_descriptor[2].u_ram/A_ADDR[6]` (0.5962 ns against 0.5952 ns; the
baseline has 0.5950 ns there). The record check failed because
runs/signoff.csv had no rows for these runs, which
`scripts/record/record_figures.py` then wrote.

## Not run

The noise reruns and the second revision's kit-RC variants were signed off
for timing only, and the stitches without the reorder for timing and
placement. The testbench's rate cases came after both commits. From a
checkout of 9ccc11d, sign-off's bench and gate simulation (`--only
bench,gatesim`) then passed on the final clutha netlist of each revision,
the rate cases included, for example on the first revision's:

```
traffic: stored drain, clk_core +0 ps, clk_eg +0 ps: 8.886 ns per word, at most 9.240 allowed
```

They were not run again on the baselines. No attempt
was made on the first revision's typical, fast and hold misses, and its flow
was not given the fitted RC in this run (a run of it with the fitted RC was
started near the end and had not finished). The engine's run time per step
was not measured again, since the engine did not change.
