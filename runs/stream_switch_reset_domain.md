# Stream switch: reset-domain check before and after the link reset mend

The reset-domain check (`scripts/reset_domain/reset_domain.py`) ran on the flow's
synthesised netlists (`1_2_yosys.v` of `flow/run_block.sh BLOCK stock synth`) of
both configurations, once from the RTL of 9364e7f and once from the mended RTL
that the next commit adds, with `tests/cases/stream_switch/flow/reset_domain.cfg`.
On the earlier RTL the configuration's `u_link_reset_*` synchroniser record and
the two `accept` records for the counters and the update queues match nothing,
which the check refuses, so those three records were left out of that run.

## Before

Every link reset was asserted asynchronously on both sides of its link. The
check found each path of the defect: `rst_tx_n` from `u_egress.current_valid`
into the bank SRAMs' `A_MEN`, `A_WEN`, `A_REN`, `A_ADDR` and `A_DIN`,
`last_writer` and the regions' pointers, and `rst_rx_n` from the packet
assembly into `pair_valid_q`, `pair_data_q` and the verdict registers.

```
VIOLATION gen_output[0].gen_region[2].u_region.write_pointer[0]$_DFFE_PN0P_/D on {rst_core_n}: rst_tx_n from gen_output[0].u_egress.current_valid ...
RESET DOMAIN FAIL: 2057 violating sink pin(s), 0 input(s) without a qualifier
```

## Change

The core side of each link is now reset by `ss_link_reset`, which catches the
request in a flop cleared by the pins and asserts and releases the core side
through two plain stages on `clk_core`. The far side is reset by the request
flop. From the edge after the core side enters reset, the hand-over registers,
the bank and the regions take nothing from the link, qualified by the link
reset itself. The check now credits a register cleared at clock edges with the
resets that reach its clear through other registers, and, because OpenSTA does
not time clear arcs, holds each such reset asserted and fails on any input on
other resets that still follows a register that it clears.

## After

| sinks | full before | full after | reduced before | reduced after |
|---|---|---|---|---|
| bank SRAM pins | 344 | 0 | 10 | 0 |
| bank arbiter and read register | 136 | 0 | 17 | 0 |
| region state | 864 | 0 | 34 | 0 |
| ingress hand-over registers | 301 | 0 | 39 | 0 |
| update queues and counter increments | 412 | accepted | 97 | accepted |
| bucket of an update, from the key | 32 | accepted | 8 | accepted |
| inputs without a qualifier | 0 | 0 | 0 | 0 |
| verdict | FAIL, 2,057 | PASS | FAIL, 197 | PASS |

The rows before come from the check's first form, which had no `accept`
record and no settle pass and failed with 2,089 and 205 inputs. The final form
accepts the key's 32 and 8 on the earlier RTL too and fails with 2,057 and
197. The accepted paths are the counting paths of the specification's "Limits": 776
inputs on the full block and 184 on the reduced one. The full netlist takes
11.6 s and 420 MB.

A copy of the mended reduced RTL with the bank's qualifier taken out
(`read = read_request`) fails with 46 inputs without a qualifier, at the bank
SRAMs' enables and address, `last_writer` and the regions' pointers and
lengths. Without the settle pass the same copy passed, because its sources are
cleared at clock edges only.

## Not checked

No placement, routing or sign-off timing of the stream switch has run, and it
still has no committed testbench. The mend was simulated only by a bench
outside the repository (96 resets of every domain in mid-traffic, both
configurations), which cannot show a setup-window capture. The check does not
follow paths through latches in their transparent phase, trusts the `storage`
records for FIFO entries, and does not see effects that spread over several
cycles from a torn capture in a register that is cleared a few edges later.
