# Packet buffer unfreeze

The packet buffer was frozen at ed161e2 with its baseline and rerun noise. It
was unfrozen once, for the reason below, and every full-size result was then
rebuilt from a clean checkout with `make full BLOCK=packet_buffer`.

## Reason

After the clock tree, the flow's repair on the clutha variant reported
-6.745 ns at `u_ingress.error_strobe_q/SCD` and inserted 33 buffers at global
route where the baseline inserted 16:

```
    final |       0 |      29 |        7 |      0 |     4 |    +0.0% |   -6.745 |     -131.3 |      -10.5 |      2 | u_ingress.error_strobe_q$_DFF_NN0_/SCD
[WARNING RSZ-0062] Unable to repair all setup violations.
```

That endpoint is the receiving flop of a lockup latch on a chain link from
`clk_eg` to `clk_ing`. The flow SDC timed it under the functional clocks, and
`clk_eg` and `clk_ing` have no bound between them, so the link was timed as a
synchronous path between a 15 ns and a 28 ns clock. The path exists in neither
mode. In functional mode scan enable is 0 and the scan data pin captures
nothing, and in shift mode `test_clk` clocks both flops and the path met by
9 ns. The baseline's chains stay inside one domain, so it never had such a
link, and the comparison was not on equal terms.

## Change

The flow SDC now bounds paths from the functional clocks to scan data pins by
the test clock's period and drops their hold checks, as the functional sign-off
SDC already did. Shift paths to the same pins stay timed under `test_clk`. On
the old clutha database after the clock tree, the endpoint then reads:

```
u_ingress.error_strobe_q$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)   19.68    6.33   13.36 (MET)   max_delay, functional clocks
u_ingress.error_strobe_q$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)   11.00    1.94    9.06 (MET)   test_clk setup
u_ingress.error_strobe_q$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1)   11.42   21.66   10.24 (MET)   test_clk hold
```

The flow SDC is read from synthesis on, so the shared placement, both variants
and the noise runs were rebuilt, and the freeze manifest was written again
from the rebuilt state.

## Testbench

The same unfreeze let the testbench take each clock's period from a plusarg
and added a `workload` test that sign-off runs at the signed-off periods, so
that its power and IR checks have activity to work from. The testbench now
instantiates the block as `dut` beside the bench, as sign-off's design check
expects. No flow stage reads the testbench, so the layouts do not depend on
it. On the reduced block's clutha database, sign-off's design, bench, power
and IR checks passed with it: 5.23 mW at the typical corner in functional
mode, and a static drop of 0.061% on VDD and 0.050% on VSS.

## First rebuild

The first rebuild stopped in the clock-tree stage of all four variants, after
more than ten minutes in reading the flow SDC again with the tree built (the
earlier runs took 16 s there). That step measures the ports' clock arrivals
through path tags, and the new exception, from the functional clocks to some
5,900 scan data pins, loaded every tag, as the test clock's exclusion once
had. The clock-tree hook now drops both pin-list exceptions before it reads
the SDC again, which puts them back. On the old clutha database after the
clock tree, the reread then took 12 s, and the scan data pin kept its bound
under the functional clocks and its shift timing under `test_clk`. The
rebuild was restarted from a clean checkout.

## Functional sign-off SDC

After the rebuild, the lockup latches still reported a functional setup slack
of exactly 0 at every corner, because they borrow time, and that hid the
clutha variant's margin at the typical and fast corners. Every path out of a
lockup latch ends at a scan data pin, which the functional SDC already bounds,
so its D pins are now bounded the same way. The bound is created only where
the netlist has latches, so the baseline's constraints do not change. No flow
stage reads this SDC. A timing-only sign-off of both final databases gave the
baseline's figures unchanged and the clutha variant's real margin (2.325 ns
typical, 2.509 ns fast), and passed exceptions, sdc and constrained.
