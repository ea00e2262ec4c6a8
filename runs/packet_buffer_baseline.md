# Packet buffer baseline

The baseline is the stock stitcher on the shared placement, followed by the stock
flow with its repair steps on through clock tree, routing and fill. The figures
below come from a clean checkout of commit 22f8daa, built with
`make full BLOCK=packet_buffer` (`flow/full_block.sh`), which ran the shared
stages, this variant on 4 cores beside the clutha variant and the two noise
reruns, then `flow/judge_block.sh packet_buffer stock` and
`signoff run signoff/packet_buffer.toml -D variant=stock -D stitcher=stock --only timing,layout,decks,logic`.
The first baseline, at ed161e2 in the working checkout, gave the same figures
wherever both were measured (see "Packet buffer unfreeze" for what changed in
between). Its shared placement has the same SHA-256 (`8625a733...`).

## Floorplan

The core is 1540 by 945 um. The twelve SRAMs sit in two rows along its top and
bottom edges, six to a row, with their pins facing the logic between them, and
the rows under each row of SRAMs and its 10 um halo are cut. That leaves 180
rows, 1540 by 681 um, for 667,000 um2 of standard cells after scan substitution,
so placement starts at 64% utilization of the free area (69% of the core, SRAMs
included).

## Stock stitch

In no-mix mode the stock stitcher groups scan flops by the first clock that
OpenSTA sees at each clock pin. Under the flow SDC that is the functional clock,
since it is created before the test clock, and the falling-edge flops count as
rising because the kit builds them with an inverter. The stitcher cuts each
group into ceil(n / L) chains for a maximum length L. The flow takes the
shortest L that gives 16 chains in total:

| clock | scan flops | chains at L = 371 | chains at L = 399 |
|---|---|---|---|
| clk_core | 2515 | 7 | 7 |
| clk_eg | 1029 | 3 | 3 |
| clk_ing | 2391 | 7 | 6 |
| total | 5935 | 17 | 16 |

L = 371 is ceil(5935 / 16). `clk_ing` drops to six chains only at
L = ceil(2391 / 6) = 399, so `set_dft_config -max_length 399 -clock_mixing no_mix`,
and `report_dft_plan` lists 16 chains. The stitcher makes ports of its own, so
the flow moved each chain to a `scan_in`/`scan_out` pair of the RTL, moved the
scan-enable pins to the output of `u_tcr.scan_en`, and pointed the database's
scan-chain records at those ports.

| chain lengths | count |
|---|---|
| 399 (clk_ing) | 5 |
| 396 (clk_ing) | 1 |
| 360 (clk_core) | 6 |
| 355 (clk_core) | 1 |
| 343 (clk_eg) | 3 |

The longest chain holds 399 flops against the bar of ceil(5935 / 16) + 1 = 372,
so the chain judge fails the baseline's balance, as expected of the stock
stitcher.

## Figures

Sign-off figures, extracted, with a 5% derate (slack in ns):

| mode | corner | setup slack | hold slack |
|---|---|---|---|
| functional | slow | -0.283 | 0.198 |
| functional | typical | 2.346 | 0.103 |
| functional | fast | 2.519 | 0.046 |
| shift | slow | 3.393 | 0.204 |
| shift | typical | 3.555 | 0.110 |
| shift | fast | 3.666 | 0.056 |

Shift mode has no setup or hold violation at any corner. Functional setup
misses at the slow corner on 19 of 6314 endpoints, by 1.41 ns in all: 13 in
`clk_eg` (worst -0.283 ns, `u_egress_fifo.read_bin[2]` to `u_egress.deficit[47]`)
and 6 in `clk_core` (worst -0.028 ns, `u_ingress_fifo.read_bin[1]` to
`u_core.descriptor_write[9]`). The targets sit at the stock flow's limit and are
not eased.

```
FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.28296 ns (at least 0), u_egress_fifo.read_bin[2]$_DFFE_PN0P_/Q to u_egress.deficit[47]$_DFF_PN0_/D; 19 of 6314 endpoints miss, by 1.413 ns in all
```

| figure | value |
|---|---|
| standard-cell area (no fill, SRAMs apart) | 778,960 um2 |
| SRAM area | 337,525 um2 |
| utilisation of the core, SRAMs included | 77.0% |
| placed cells | 46,130 |
| signal wirelength | 2,266,259 um, 322,201 vias |
| detailed-router violations | 0 |
| DRC (kit deck, with the extra rules) | 0 |
| LVS | pass |
| antenna (check_antennas) | pass |
| clock skew, clock slew at typical | 0.524 ns, 80 ps |

The electrical check fails at the slow corner on four SRAM pins: the slew at
`u_core.gen_descriptor[1].u_ram/A_WEN` (0.764 ns) and `gen_descriptor[0]`
`A_ADDR[7]` (0.607 ns) against the SRAM's 0.595 ns, and the load on
`gen_slice[0]` `A_DOUT[11]` (68.5 fF) and `gen_slice[3]` `A_DOUT[8]`
(65.1 fF) against 64 fF. The flow's 20% slew and capacitance margins did not
cover the step from estimated to extracted wires there.

## Chains

The flush in Verilator on the routed netlist passes 13 of the 16 chains. Chains
11 (`clk_ing`), 13 and 14 (`clk_eg`) come out one shift early (best fit at
length - 1 with no inversion) because the stitcher puts a falling-edge flop
after rising ones: `u_ingress.error_strobe_q` in chain 11 and the egress
falling-edge flops in chains 13 and 14. That loss belongs to the stock stitcher.

```
flush: traced11 scan_in[11] -> scan_out[11]: length 396, inversion 0, 463 bits compared, 226 mismatches, first failing cycle 397: FAIL
flush: traced11 best fit: latency 395 shift cycles, inversion 0, 463 of 463 bits
flush: traced13 scan_in[13] -> scan_out[13]: length 343, inversion 0, 463 bits compared, 246 mismatches, first failing cycle 344: FAIL
flush: traced14 scan_in[14] -> scan_out[14]: length 343, inversion 0, 463 bits compared, 232 mismatches, first failing cycle 344: FAIL
```

Scan wirelength, measured by `scripts/scan_wirelength.sh` on the routed
database with the receivers traced from the netlist, since the judging script
takes a SCANDEF only for the clutha variant:

```
scan_wirelength: links                  5951
scan_wirelength: scan wirelength        205490.35 um
scan_wirelength:   on shared nets       191404.20 um
scan_wirelength: scan-enable tree       111585.98 um (1089 nets)
```

The first measurement gave 199,873 um, because the script then counted antenna
diodes as sinks and left the wire to them out of a link that it otherwise
counts whole. Diodes are no longer sinks, and both variants are measured the
same way.

Repair added hold cells in two places: 34 after the clock tree and 7 at global
route. `flow/link_hold_cells.tcl` finds 38 of them in the final database, 6 on
chain links (98.0 um2) and 32 elsewhere (522.5 um2).

## Picture

![Placement of the baseline](packet_buffer_baseline_placement.png)

## Power and IR drop

The testbench's `workload` test drives traffic at the signed-off periods, so
sign-off's power and IR checks run on it (typical corner, functional mode,
activity from the RTL run without cell delays, counted over the traffic alone):

| figure | value |
|---|---|
| total power | 28.35 mW |
| clock, sequential, combinational, SRAM | 11.90, 10.00, 2.85, 3.60 mW |
| static drop, VDD and VSS | 0.073% (0.873 mV), 0.066% (0.793 mV), limit 5% |

The drop is taken with ideal supplies on the block's TopMetal2 pin shapes, so
it leaves out the package and the grid above the block.

## Sign-off run

```
PASS  routing      4 of 4 items passed, 553 s
PASS  lvs          10 of 10 items passed, 423 s
PASS  drc          3 of 3 items passed, 2231 s
ERROR equiv        0 of 1 items passed, 25 s
        error run: [[inserted]] hold: *u_tcr.scan_en*/Q matches no input port, INSTANCE/PIN or CELL/PIN of the final netlist
SIGNOFF FAIL packet_buffer-stock (not signed off): 16 passed; failed: equiv, rtl, power, ir; open: slack, electrical; not applicable: frozen; ...
```

Power and IR passed every item of their own and failed only on the two
pending rows that they made stale, which are now removed. Sign-off's `equiv`
and `rtl` checks did not run, because the [[inserted]] entry held scan enable
at the register's output pin, and sign-off takes only input pins there. The
entry now holds `SCE` of every scan flop at 0 instead. A second run on the
same build at 5729453 (`--only equiv,rtl,power,ir`, its own `--out`) passed all
four checks:

```
PASS  equiv        6 of 6 items passed, 24 s
PASS  rtl          6 of 6 items passed, 115 s
PASS  power        6 of 6 items passed, 124 s
PASS  ir           2 of 2 items passed, 206 s
```
 Structure, crossings, exceptions, sdc,
constrained, clocks, corners, parasitics, placement, macros, grid and antenna
passed. Electrical and slack are open, as above.

## Recorded figures

`runs/signoff.csv` holds the main figures of this variant and of the clutha
variant, written by
`signoff run signoff/packet_buffer.toml -D variant=V -D stitcher=V --only slack,placement,routing,power --record`
on the same build, so that sign-off's record check can compare a later run
against them within 2%.

## Rebuilding

`make full BLOCK=packet_buffer` rebuilds this variant with the others from a
clean checkout in about two and a quarter hours on 15 cores: 4 minutes of
shared stages, 50 minutes for the stock and clutha variants on 4 cores each and
up to 85 for the noise reruns on 3 cores each, all side by side, then sign-off,
whose DRC deck takes 37 minutes.

## Not checked

The function group of sign-off (bench, coverage, mutants, gate simulation) was
not run on the full block. The flush is zero-delay.
