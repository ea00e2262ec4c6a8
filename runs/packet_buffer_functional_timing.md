# Packet buffer: functional timing at every corner

The functional bar compares the clutha variant with the baseline at the slow,
typical and fast corners, each within the rerun spread frozen with the block
(run record "Packet buffer rerun noise"): 0.104 ns at the slow corner, 0.008 ns
at the typical and 0.005 ns at the fast. With the baseline at -0.283, 2.346 and
2.519 ns, the clutha variant must reach -0.387, 2.338 and 2.514 ns.

Every attempt below branches from the same placed database as the baseline and
is signed off for timing with `signoff run signoff/packet_buffer.toml
-D variant=clutha -D stitcher=clutha --only timing` in a fresh process.

## Attempt 1: wire alone

The first release's stitch ordered links by wire alone (clean checkout of
22f8daa). It met the slow corner and missed the other two.

At both the typical and the fast corner the worst path runs from the
falling-edge `u_egress.frame_q` to the output `eg_frame`, with over 2.3 ns of
slack. The baseline's link out of `frame_q` runs towards the path's next cell,
and the clutha link ran 7.7 um the other way:

```
                                    Cap (fF)  Delay (ns)
baseline  u_egress.frame_q$_DFF_NN0_/Q   7.94   0.2083
clutha    u_egress.frame_q$_DFF_NN0_/Q  10.86   0.2191
```

## Attempt 2: functional slack in the link cost

The Tcl layer now exports each register's functional setup slack at its
outputs under the functional SDC, from the placed database for the stitch and
from the database after the tree for the reorder, one process a corner. At each
corner the 32 scan elements of lowest slack are critical launchers, and a link
out of one is charged eight times for the wire that it adds outside the box of
the launcher's functional sinks. From the placed database the fast corner's
worst four launchers stood 3 ns clear of the rest (`frame_q` and the three
`port_frame_queue` flops, the launchers of the four worst typical and fast
paths in attempt 1), and the slow corner's were the `read_bin` flops of the two
FIFOs, which launch the slow corner's worst paths after repair. The stitch
marked 53 launchers and charged them 417 um of added wire in all.

`frame_q` sits in a falling-edge segment of four flops, all of them critical,
with every other member on the far side from its sinks. Its link still added
2.9 um, and its `Q` net came down from 10.86 to 9.04 fF (0.2127 ns). The run was
made at a68a3b0 on the same placed database (`flow/run_block.sh packet_buffer
clutha` in a separate checkout, then the judge and a timing sign-off).

| functional setup (ns) | slow | typical | fast |
|---|---|---|---|
| baseline | -0.283 | 2.346 | 2.519 |
| bar | -0.387 | 2.338 | 2.514 |
| attempt 1 | -0.347 | 2.325 | 2.509 |
| attempt 2 | **-0.530** | 2.339 | 2.515 |

Attempt 2 met the typical and fast corners by 1 ps each and missed the slow
corner by 0.143 ns. The slow corner's worst path now starts at
`u_egress_fifo.read_bin[1]`, whose link added no wire to its net, and runs
through a chain of `sg13g2_buf_1` fanout buffers that the flow's repair built
(four of them drive 42 to 150 fF with up to 0.94 ns of slew):

```
u_egress_fifo.read_bin[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   52.4 fF  0.5503
fanout10209/X (sg13g2_buf_1)                                 131.9 fF  0.7926
fanout8199/X (sg13g2_buf_1)                                  149.5 fF  0.7824
...
u_egress.deficit[111]$_DFF_PN0_/D                                   slack -0.5299
```

The scan link's pin is one of the 52 fF on that flop's output, so the loss
comes from the repair's different choices on a changed netlist, not from the
link. That is the same mechanism that spreads the baseline's own reruns. Its
other figures: judge 6 of 6 passed, scan wirelength 108,786 um, hold cells on
chain links 2 from the engine and 1 from the flow's repair.

## Attempt 3: critical launchers end their segments

A segment that ends in a lockup latch now ends at its most critical launcher,
and the latch stands beside it on the side of its sinks. A latch's `D` pin
(2.0 fF) loads the net less than a scan pin (2.9 fF), and the link adds almost
no wire. On the placed database this makes `frame_q` the last flop of its
segment, ahead of `clutha_lockup_0_1`.

Attempt 3 is the release run (`make full BLOCK=packet_buffer` from a clean
checkout of f63f6a8, run record "Packet buffer release 1.0"). The baseline in
that run reproduced its frozen figures to the picosecond. `frame_q`'s `Q` net
now carries less than the baseline's:

```
                                        Cap (fF)  Delay (ns)
baseline  u_egress.frame_q$_DFF_NN0_/Q       7.94   0.2083
attempt 3 u_egress.frame_q$_DFF_NN0_/Q       5.92   0.2010
```

| functional setup (ns) | slow | typical | fast |
|---|---|---|---|
| baseline | -0.283 | 2.346 | 2.519 |
| bar | -0.387 | 2.338 | 2.514 |
| attempt 1 | -0.347 | 2.325 | 2.509 |
| attempt 2 | -0.530 | 2.339 | 2.515 |
| attempt 3 | -0.383 | 2.348 | 2.521 |

Attempt 3 meets the bar at all three corners, and beats the baseline at the
typical and fast corners. At the slow corner it lies 0.100 ns below the
baseline, 4 ps inside the band. Its worst path is again the egress path from
`u_egress_fifo.read_bin[1]` through the repair's `sg13g2_buf_1` fanout trees,
13 of 12,237 endpoints miss (the baseline: 19 of 12,233), and their total is
-1.03 ns against the baseline's -1.41 ns. Attempts 1 to 3 show that this
corner moves by up to 0.25 ns between netlists that differ only in their scan
links, through the repair's choices on that path, while the frozen band comes
from three runs of the baseline. Functional hold at the fast corner is
0.050 ns against the baseline's 0.046 ns.
