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

## Fourth run

No active row yet sat in the reorder planner, the hold-cell planner, the Tcl
layer's change-list apply or a constraint file. `draw.py` now takes `--file`
to draw from one target file of a group, seeded by the rows already drawn in
that file, and has two more groups.

| group | lines drawn from | operators | check |
|---|---|---|---|
| `tcl` | the procedures of `tcl/clutha.tcl` that parse, check, apply and roll back a change list, found by name at each draw | invert a comparison, swap `&&` and `\|\|`, flip a 0 or 1 flag or return value, delete a command line | the Tcl-layer suite in the copy, with the engine built from the same commit |
| `sdc` | the packet buffer's shift-mode SDC | delete a command line, flip a case-analysis value, halve or double a number | shift-mode timing (`flow/shift_timing.sh`) of CI's routed clutha variant, with the copy's SDC, sign-off configuration and verdict |

The `sdc` group holds the shift-mode SDC alone. A fault in the flow SDC
changes every stage from placement on, so its check would be the whole reduced
flow again (about seven minutes here). The functional SDC is timed by the same
sign-off run, but the reduced block's functional slack is printed and not
judged, so nothing in CI could fail on it. The shift-mode check reuses the
routed database of the block suite and takes about 30 s.

The rows were drawn in this order, and each draw was committed in a clone of
the tree before it was run:

    tests/faults/draw.py --add 1 --group engine --file engine/src/plan_reorder.cpp
    tests/faults/draw.py --add 1 --group engine --file engine/src/plan_hold.cpp
    tests/faults/draw.py --add 1 --group tcl
    tests/faults/draw.py --add 1 --group sdc
    tests/faults/draw.py --mark F014 'removed: does not build'
    tests/faults/draw.py --add 1 --group sdc

| row | fault | verdict | what followed |
|---|---|---|---|
| F011 | the leg from a chain's last element to its scan-out port deleted from the reorder's wirelength | escaped | segment ends stay fixed, so the plans were the same, but the reported wirelength before and after both lost that leg. `unit_reorder` now checks both figures against the port-to-port wirelength that it computes itself, and 8 checks fail on the mutant (`50000 != 100000` DBU on the hand-made chain) |
| F012 | the `dont_touch_receiver` entry deleted in the hold-cell planner, so such a link is skipped without a reason | caught by `unit_hold_cells` | |
| F013 | `ne` to `eq` in the change-list check's "pin already connected" test for `connect` | caught by 6 of 9 Tcl-layer tests | |
| F014 | `set scan_flops ...` deleted from the shift-mode SDC | does not build | the timer stops at `shift.sdc:58: can't read "scan_flops"`. A constraint file that does not load counts as a build failure, as an engine row that does not compile does, so the row was marked and F015 drawn |
| F015 | `set_load 0.010` to `0.005` on every output in shift mode | caught by the shift-mode verdict | |

The first run counted F014 as caught, because sign-off timed no mode at all.
`run.sh` now reports a row whose SDC stops the timer (an `Error: FILE.sdc:LINE:`
line in sign-off's log) as DOES-NOT-BUILD, which fails the suite until the row
is marked. F015 was caught by sign-off's own SDC check:

    shift_timing: miss: sdc load/shift: eg_abort, eg_bytes, eg_data[0] and 55 more: 5 fF (above 0 and at least 10)

After the new test, `bash tests/faults/run.sh` caught all ten active rows
(F002, F004, F006, F007, F008, F010 to F013, F015). The suite now runs in two
steps of at most four jobs each: the engine rows beside the block rows, then
the Tcl rows beside the SDC rows. The SDC lane times the unmutated copy and
then each row, about 30 s each, and it sets the added time. Both columns were
measured on one machine with a load average of 15 to 21.

| faults suite | six rows, before | ten rows, after |
|---|---|---|
| empty `build/faults` | 121 s | 180 s |
| engine work build kept | 47 s | 116 s and 131 s |

The check of an SDC row times the database that the block suite built from
the checkout, not one built with the copy's files. It catches a constraint
fault only where sign-off's SDC checks or a shift slack bound see it, so a
number relaxed within the block's margin (a longer test-clock period, for
example) would likely escape. No such row has been drawn. A sign-off run that
cannot be judged on a mutant is counted as a catch, because CI's shift-mode
step fails the same way.
