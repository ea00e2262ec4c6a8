# Reduced packet buffer: shift-mode timing in CI

Until this run, CI took the reduced packet buffer through routing and the judge
but timed no shift-mode path, although the shift bar is judged after routing.
`flow/shift_timing.sh` now runs sign-off's timing checks on the routed clutha
variant as the last step of `make ci-block`, and `tests/shift/run.sh` runs as
its own suite after it.

## Sign-off on the routed block

Sign-off's timing group serves as it stands:

    signoff run signoff/packet_buffer_reduced.toml -D variant=clutha -D stitcher=clutha \
        --only timing --out build/packet_buffer_reduced/shift_timing/clutha -j 4

It extracts the layout, times the functional and shift modes at the slow,
typical and fast corners with the shift SDC's 5% derates, and took 30 s on a
quiet machine and 37 to 49 s with the machine loaded. Its verdict fails on a
shift-mode violation (shown below), but also on a functional one, which is no
CI bar on the reduced block. The step therefore reads `report.json` and judges
the shift-mode items alone, with extraction, corners and the shift SDC's own
checks. OpenSTA was not run on its own, because sign-off also timed the faulty
copy.

| shift mode (ns) | slow | typical | fast |
|---|---|---|---|
| worst setup | 0.000 | 0.000 | 0.000 |
| worst setup, latch `D` pins set aside | 3.087 | 3.420 | 3.569 |
| worst hold | 0.198 | 0.106 | 0.053 |
| worst hold at a scan input (`SCD`) | 0.307 | 0.172 | 0.092 |

The 0.000 ns of setup is `clutha_lockup_0_2`, which borrows time from the
falling-edge `u_ingress.error_strobe_q`. The worst hold is `tcr_di` into the
test-control register, off the chains. The worst scan input is `scan_in[3]`
into `u_egress_fifo.read_alive`.

## A hold cell taken off its link

The routed database has one engine hold cell, `clutha_hold_0_0`
(`sg13g2_dlygate4sd3_1`), between `scan_in[1]` and
`u_core.descriptor_read[6]`. The first faulty copy removed it, joined the link
and rerouted with `global_route -start_incremental` and `detailed_route` in
one `openroad` session. The detailed router then redid pin access, track
assignment and three passes over the whole block, which took 3 min 22 s, too
long for CI. `tests/shift/drop_hold_cell.tcl` instead keeps both routed wires
of the link and joins their Metal1 landings with a strap across the empty site
(3.36 um and 1.26 um of Metal1). Sign-off extracts the copy in full (0 of 6,938
loaded nets without parasitics), and the link's net reads 3.35 fF against
2.44 fF and 0.42 fF for the two nets before.

    fail hold/shift/fast_1p32V_m40C: -0.041414 ns (at least 0), scan_in[1] to u_packet_buffer.u_core.descriptor_read[6]$_DFFE_PN0P_/SCD; 1 of 875 endpoints miss, by 0.04141 ns in all

| hold on the link (ns) | slow | typical | fast |
|---|---|---|---|
| with the hold cell | 0.542 | 0.309 | 0.193 |
| without it | -0.003 | -0.027 | -0.041 |

The suite also feeds the verdict reader edited copies of the report: a missing
report, a sign-off crash, a report made from another database, a missing fast
hold item and an unparsed slack line must each give status 2. A functional
miss alone must pass, and an extraction miss must fail.

## Time

`make ci` from a fresh clone of the working tree, with an empty build folder,
`NUM_CORES=4` and `JOBS=4`, passed all seven suites in 18 min 48 s on a machine
with a load average of about 25. Shift-mode timing took 38 s of the block suite
(755 s) and the shift suite 35 s. CI's own setting of `JOBS=12` was not run.

## Not checked

The strap was not checked for DRC, since only timing reads the copy. The
faulty copy depends on the engine leaving at least one hold cell, on a link
that misses hold without it. The full-size blocks were not timed with the new
step.
