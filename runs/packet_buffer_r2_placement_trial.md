# Packet buffer second revision: placement trial

The second revision of the packet buffer (nine queues, the egress domain
renamed transmit, "Packet buffer, second revision") was taken through
synthesis, floorplan and placement once, with

    make engine BUILD=build JOBS=4
    NUM_CORES=4 bash flow/run_block.sh packet_buffer_r2 stock place

on a machine shared with a full-size run. Synthesis ran first, alone, and its
area set the die size in the specification; the floorplan and placement then
ran on that die. No stage after placement was run, because the
post-tree hook still names the first revision's clocks (`clk_eg`).

## Figures

| figure | first revision (release run) | second revision |
|---|---|---|
| synthesis, cells with ABC's buffers, SRAMs included | 42,995 | 44,232 |
| synthesis area, SRAMs included | 975,375 um2 | 1,021,602 um2 |
| SRAMs | 12 | 13 |
| scan flops after substitution, dont-touch registers kept | 5,935, 96 | 6,082, 98 |
| design area after scan substitution | 1,004,247 um2 (69% of the core) | 1,049,923 um2 (70%) |
| rows left after cutting, free sites | 179, 574,232 | 339 pieces, 593,499 |
| utilisation of the free area after substitution | 64.0% | 64.9% |
| standard cells after placement | 42,932, 709,454 um2 | 44,108, 728,841 um2 |
| design area after placement | 1,046,979 um2 (72%) | 1,094,493 um2 (73%) |
| legalised HPWL | 1,654,108 um | 1,775,946 um |
| placer's routing overflow at the end, weighted congestion | 4.12, 1.020 | 12.94, 1.059 |
| time of the placement stage | 98 s (sum of the step logs) | 97 s (`run_block`), 94 s (sum of the step logs) |

Synthesis took 46 s and the floorplan 17 s. The 339 row pieces are the 164
free rows plus 175 pieces in the five gaps between the bottom SRAMs, which the
band's placement blockage covers. The utilisation above counts the 164 free rows
only (580,724 sites), as the specification derives it.

The SRAMs were placed by the first revision's `macros.tcl`, six along the
bottom edge (slices 0 to 5, mirrored) and seven along the top (slices 6 and 7,
descriptor SRAMs 0 to 4), 7.1 um apart there. All 403 ports were placed, with
no `FLW 911`.

    scan_replace: 6082 scan flops, 98 dont-touch registers kept
    [INFO ODB-0303] The initial 234 rows (828594 sites) were cut with 13 shapes for a total of 339 rows (593499 sites).
    Design area 1049923 um^2 70% utilization.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

## Sign-off before routing

`signoff run signoff/packet_buffer_r2.toml --only design,bench` passed
(design 14 of 14, bench 11 of 11, the workload from 427.5 to 130,340 ns).
`signoff run signoff/packet_buffer_r2.toml --early` on the placed database
passed `sdc` (24 of 24) and `constrained` (19 of 19) with the renamed clock
and failed `exceptions` on one item:

    fail blanket: test_clk setup in shift, test_clk hold in shift: exceptions leave no path inside the clock timed against it

The first revision's configuration on its own placed database from the release
run fails the same item and passes the other two. That points to the
unstitched chains, which leave `test_clk` no path to time in shift mode, rather
than to this revision. It was not run on a stitched database.

## Open

The placer's congestion estimate is worse than the first revision's (routing
overflow 12.9 against 4.1), on a core that is 56 um lower with the same ports
on its left and right edges and seven SRAMs in the top row. Whether global
routing passes was not run. The stitch, clock tree, routing, judge and the
whole sign-off of this revision were not run.
