# Reduced packet buffer: a hold fault that fails sign-off

After the last RTL change the reduced packet buffer was laid out again, and
CI at 7312bd0 failed two suites. `tests/shift/run.sh` failed 5 of 9 cases and
`tests/shift/hold_repair.sh` failed `left_with_reason`. Both took the first
engine hold cell off its chain link and expected the copy to miss shift-mode
hold, which it no longer did.

## Cause

The new layout has one engine hold cell, `clutha_hold_0_0` (`sg13g2_buf_1`,
0.038 ns), on the link from `scan_in[1]` to
`u_core.descriptor_write[7]$_DFFE_PN0P_/SCD`. The engine planned it on
placement parasitics, where the link showed 0.028 ns at the fast corner
against the setup's 0.06 ns hold margin. After routing, the link holds
without it:

    shift_hold: start    fast worst link hold  0.0001 ns (into u_packet_buffer.u_core.descriptor_write\[7\]$_DFFE_PN0P_ SCD), worst link setup  0.0000 ns
    shift_hold:   u_packet_buffer.u_core.descriptor_write\[7\]$_DFFE_PN0P_ SCD   0.0001  meets sign-off still below the margin after 0 rounds

Sign-off's shift mode therefore passed on the copy (fast hold 0.000 ns, slow
0.115 ns). The cases that judge edited copies of its report need a sign-off
run that failed, so three of them failed with it. The hold repair was right
to call the link "meets sign-off", but the test expected "fails sign-off".

## Fix

`tests/shift/hold_fault.sh` makes one faulty copy of `5_route.odb` for both
suites. It takes the first engine hold cell off as before, with the Metal1
strap, and `tests/shift/delay_clock.tcl` then puts an `sg13g2_dlygate4sd3_1`
between the receiver's `CLK` pin and its clock net
(`clknet_leaf_24_u_packet_buffer.core_clk_regs`). The cell is legalised with
every other cell locked and routed with the fill removed, an incremental
global route and the other clock nets' non-default rules off during the
detailed route, as the hold repair does. The router left 0 markers and 0
antenna violations. On a block with no engine hold cell, the delay cell goes
on the nearest chain link between two scan flops that share one clock net
and have no cell between them. The copy is stamped with the digests of its
inputs and scripts, so the second suite reuses it.

`left_with_reason` now takes the least slack that the stage printed for the
link at the start and requires the matching verdict. Given the earlier no-round
log, the check passes with "meets sign-off" at 0.0001 ns, and it fails when that
log's verdict is changed to "fails sign-off". The same holds for the new log
at -0.5112 ns.

| copy | sign-off fast hold (ns) | slow hold (ns) | `run.sh` | `hold_repair.sh` |
|---|---|---|---|---|
| `clutha_hold_0_0` taken off | 0.000 | 0.115 | 4 passed, 5 failed | 9 passed, 1 failed |
| and the receiver's clock delayed | -0.267 | -0.511 | 9 passed, 0 failed | 10 passed, 0 failed |
| delay cell on a link chosen as without hold cells (`mgmt_read_data[16]` to `[30]`) | -0.079 | -0.085 | not run | not run |

The hold repair closes the faulty link in one round with two cells, one
antenna diode and a second detailed route for it, and sign-off's shift mode
then passes at every corner (fast hold 0.055 ns, on `tcr_di`). Sign-off's
clock check also reports the delayed receiver at 0.735 ns from the mean of
the 59 port registers at the slow corner, against 0.6 ns, which the shift
step lists as not judged.

## Time

These runs used `NUM_CORES=4` on a machine that two full-size runs kept at a
load average of 33 to 46, on a copy of CI's build at 7312bd0.

| suite | before | after |
|---|---|---|
| `tests/shift/run.sh` | 35 s | 105 s (76 s of it the faulty copy) |
| `tests/shift/hold_repair.sh` | 158 s | 196 s, reusing the copy (repair round 146 s against 94 s) |

The copy takes about 60 s in the detailed router, mostly pin access and two
iterations over the whole block. The full CI was not run.

## Checked once

With the delay cell left out of `delay_clock.tcl`, `run.sh` failed
`no_hold_cell` ("exit 0, expected 1"), `no_hold_cell_path` and the three
report cases that need a failed sign-off (4 passed, 5 failed), as CI had at
7312bd0. The fallback link was timed once by hand on the copy without
`clutha_hold_0_0`. Neither suite runs it.
