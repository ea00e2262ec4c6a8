# Packet buffer: function checks at full size

Sign-off's function group was run on the full-size packet buffer with

    signoff run signoff/packet_buffer.toml -D variant=clutha -D stitcher=clutha \
        --only design,bench,coverage,mutants,gatesim -j 3 --out build/signoff/fn

Gate simulation used the synthesised netlist and the clutha variant's final
database that were already in the build folder. They were not rebuilt for
these runs, and the commit that built them is not recorded here.

## First run

Design, bench and coverage passed. Gate simulation failed on the final
netlist's `tcr` run, because the testbench then checked test mode with scan
enable on, and a stitched netlist shifts its flops in that state. The test now
checks test mode with scan enable off. The mutants fell short of the bar:

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Seven of the 30 drawn mutants survived, and five of the 20 control-logic ones.
None of them broke a check that the testbench made. Most changed something
that the testbench never looked at. Two of them (the arbitration between the
RAM's writer and reader, and the count of requests in flight after an empty
answer) only slowed the block down, and the testbench judged no rate.

## Fix

Every check below tests a rule of the specification "Packet buffer test
block". None was written for one mutant alone.

| survivor | what it changes | check added |
|---|---|---|
| pause mask bit 7 written as 0 | queue 7 cannot be paused | every writable register bit written both ways and read back |
| quantum of queue 3, bit 2 stuck at 1 | quantum resets to 260 | reset value of every management register |
| `eg_ready` not gated by input hold (two mutants) | egress transfers during input hold | a word waiting at egress must stay there through input hold with `eg_ready` high |
| `packet_queue` never reset | `eg_frame_queue` after an egress reset | `eg_frame_queue` between packets, which the specification now states |
| `strict_pick[1]` stuck at 0 | wrong strict queue requested | strict queues 2, 5 and 7 served lowest index first |
| `frame_q` never reset (control) | `eg_frame` high for a sixth of a cycle after an egress reset is asserted | ports checked one picosecond after each reset is asserted, with an egress reset while a packet is being sent |
| `stage_error` loaded in every cycle (control) | an error mark lost or added while a word waits at the closed port | good packets and packets with an error strobe offered in turn at a port held off |
| empty answer never marked (control) | one request in flight instead of two | drain rate of stored packets |
| writer always wins a RAM clash (control) | egress starved while ingress writes | drain rate with ingress writing at full rate |

The rates are derived in the specification's section "Clock domains and rates".

| drain of stored four-word packets (ns per word) | measured | limit | one request in flight | writer always wins |
|---|---|---|---|---|
| alone | 8.78 | 12.90 | 16.06 | 8.85 |
| with ingress at full rate | 11.08 | 15.05 | 18.26 | 51.60 |

The testbench also requires ingress to keep taking words during the second
drain (7.35 ns per word measured, 15.05 allowed). No drawn mutant breaks that
rule. It failed, at 20.89 ns per word, on a copy of the core in which the
writer never wins a clash and also stands aside in every other cycle in which
the reader wants the RAM.

## Result

| check | first run | after the fix |
|---|---|---|
| design | pass, 1 s | pass, 1 s |
| bench | pass, 47 s | pass, 34 s |
| coverage | pass, 83 s | pass, 34 s (lines 99.7%, branches 99.3%) |
| gate simulation | fail, `final/test=tcr`, 120 s | pass, 8 of 8, 164 s |
| mutants, all | 23 of 30 | 29 of 30 |
| mutants, control | 15 of 20 | 19 of 20 |

Times depend on the load from other jobs on the machine. The four bench runs
take 0.9 s of simulation together. The smoke tests passed on both tops with
seeds 1 to 300.

## Not caught

Bit 31 of the byte counter (`sent_octets`) stuck at 0 can show only after 2 GiB
have left one queue, which is about 134 million egress words, far beyond the
bench's time budget. No register can preload the counter.

`read_alive` of the request FIFO never reset lets the FIFO's write side open
without waiting for the read side to leave reset. Both sides are cleared by the
same link reset and released a few cycles apart, so a request written early
simply waits in the FIFO. The only change at the ports is that the first
packet after a link reset may leave a few cycles earlier, and the
specification fixes no such latency. The `resets` test passed on this mutant
at the testbench periods, at 28, 23 and 15 ns, with the core at 20 ns, and with
the core at 40 ns and egress at 5 ns.

Another draw (`--seed 2`) catches 23 of 30 and 15 of 20, so the testbench is
still weaker than the default draw suggests. Its survivors are three counter
bits that no short run reaches, a fixed priority of writer or reader on a RAM
clash in place of taking turns (which moved the timed drains by under 10%),
a deficit of queue 7 cleared while the queue holds packets, `test_clk` lost at
the ingress clock mux (no packet is sent in test mode), a wrong bit in the
request FIFO's read pointer, and four faults that may change no output at all
(`assembly_drop` never reset, the request FIFO's read pointer moved on idle
cycles, an error mark on a waiting first word lost, the top bit of
`engine_left`). The bar is judged on the default draw, and these were not
pursued further.
