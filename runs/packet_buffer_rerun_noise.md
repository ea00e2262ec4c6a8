# Packet buffer rerun noise

Functional timing of a variant is judged against the baseline within the
spread of reruns from the same placement. That spread is measured when the
block is frozen, with two reruns of the baseline beside it. It was measured at
ed161e2, and again after the unfreeze in a clean checkout of 22f8daa by
`make full BLOCK=packet_buffer`, with the same figures to the picosecond: the
flow after placement is deterministic, and the flow SDC's new exception changed
nothing that the stock flow repairs, since the stock stitcher's chains stay
inside one domain.

## Neutral input

Each rerun rotates the stock stitcher's chains over the scan port pairs by N
(`flow/run_block.sh packet_buffer stock_rN`, which sets
`SCAN_PORT_ROTATION`): chain k goes to `scan_in[(k+N) mod 16]` and
`scan_out[(k+N) mod 16]`. The functional netlist, the chains, their order and
the placement do not change, so the functional paths stay the same. What
changes is the scan wiring from the ports to the chains' ends, and with it the
inputs of every later step: port buffers, scan-enable buffering, the clock
tree's legalisation, repair and routing. That is the same kind of change as
another stitcher's, which also leaves the functional logic alone and moves only
scan wiring, so the spread it gives is the noise that a stitcher comparison sees.
A placement seed would move the functional paths themselves, and the detailed
router's seed would leave clock tree and repair untouched.

All three runs branch from the same placed database (SHA-256 `8625a733...`) and
ran the same flow. Sign-off timed each with the same SDCs (`--only timing`).

## Figures

Slack in ns, functional mode, extracted, 5% derate:

| run | rotation | setup slow | setup typical | setup fast | hold slow | hold typical | hold fast | slow setup misses (TNS) |
|---|---|---|---|---|---|---|---|---|
| stock | 0 | -0.283 | 2.346 | 2.519 | 0.198 | 0.103 | 0.046 | 19 (-1.413) |
| stock_r1 | 1 | -0.385 | 2.354 | 2.524 | 0.197 | 0.107 | 0.049 | 19 (-1.877) |
| stock_r2 | 2 | -0.387 | 2.348 | 2.520 | 0.200 | 0.104 | 0.046 | 34 (-4.317) |
| spread | | 0.104 | 0.008 | 0.005 | 0.003 | 0.004 | 0.003 | |

The slow corner's setup slack, where `clk_eg` binds (`u_egress_fifo.read_bin[*]`
to `u_egress.deficit[*]` in all three), spreads by 0.104 ns. Everything else
spreads by under 10 ps. Shift mode met at every corner in every run (setup
3.39 to 3.67 ns, hold 0.053 to 0.208 ns).

## Not checked

Three samples give a range, not a distribution. Area, DRC and scan figures were
not compared over the reruns, since they are judged against fixed bars.
