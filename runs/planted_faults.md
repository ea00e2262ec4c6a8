# Planted faults

CI plants each active row of `tests/faults/table.tsv` in a copy of the tree and
requires its named check to fail. `tests/faults/draw.py` drew the rows with a
fixed seed from a fixed list of files and operators, and each draw was
committed before it was run.

## First run

The first run of F001 to F006 caught only F004 (an inverted comparison in the
change-list writer, caught by four command tests) and F006 (the `scan_out`
record deleted from the reduced block's setup, caught when the stitch stopped
with exit status 2).

| row | fault | verdict | what followed |
|---|---|---|---|
| F001 | `queue.reserve(...)` deleted in the distance map | equivalent | it only sets a vector's capacity, and the loop that follows indexes the vector by position, so no output can change |
| F002 | `continue` deleted after "two chains from port" in the tracer | escaped | a SCANDEF with a second chain from one scan-in port was judged against the wrong chain; `cli_trace_scandef` now checks that the other chains keep their verdicts |
| F003 | `\|\|` to `&&` in the tracer's segment-join check | escaped | `cli_trace_scandef` now covers segments that stop at another chain's latch, at an unknown latch and at a port in mid-chain; it also found that a segment starting at a latch that the design lacks traced as a pass, which was fixed in the tracer. The fix rewrote F003's line, so the row was retired as "line gone" and F009 drawn |
| F005 | `in_hold` shift value 1 to 0 in the reduced setup | equivalent on this block | the input-hold output drives nothing that the stitch or trace reads, and the change list, SCANDEF and report were byte for byte the same as the clean run's |
| F007 | `queue.clear()` deleted in the distance map | escaped | a point inside an obstacle could then start its search from a free cell far away; `unit_distance` now checks that a walled-off pocket elsewhere changes no distance (339 of 10^6 distances differed on the mutant) |

## Second run

F007 and F008 replaced the two equivalent rows, and F009 replaced F003.

| row | fault | verdict |
|---|---|---|
| F008 | `shift_value` of the scan-enable flop deleted from the reduced setup | caught: the stitch stops because the scan-enable net is not 1 in shift mode |
| F009 | `break` deleted after the first pin mismatch in the trace comparison | escaped at first, since the reason still named the right flop; `cli_trace_scandef` now checks the break row's last good element and pin |

After those tests landed, `bash tests/faults/run.sh` caught all six active rows
(F002, F004, F006, F007, F008, F009) in 27 s. The equivalence of F005 was shown
only on the reduced packet buffer.

## Third run

The tracer's lockup-latch checks moved F009's line (`break` after the first pin
mismatch, now 34 lines lower, where four other lines hold the same text), so
the row was retired as "line gone" and F010 drawn. A stray blank line had also
moved F002's line by one, and removing it put F002 back in place. CI's faults
suite failed once on those two rows before the change.

| row | fault | verdict |
|---|---|---|
| F010 | `item.latch = ...` deleted in the tracer, so a latch counts as a flop | caught by 7 failing engine tests |

`bash tests/faults/run.sh` then caught all six active rows (F002, F004, F006,
F007, F008, F010) in 31 s.
