# Clock uncertainty in the timing view

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Uncertainty records of a view as a dict from corner to {setup hold}
proc uncertainty_records {file} {
  set found [dict create]
  foreach record [records_of [view_records $file "clutha-timing 1"] uncertainty] {
    dict lappend found [lindex $record 1] [lrange $record 2 end]
  }
  return $found
}

# Hold and setup slack of every link at one corner, keyed by its four names
proc link_slacks {file corner} {
  set slacks [dict create]
  foreach record [records_of [view_records $file "clutha-timing 1"] link] {
    if {[lindex $record 1] eq $corner} {
      dict set slacks [join [lrange $record 2 5] " "] [lrange $record 6 7]
    }
  }
  return $slacks
}

run_test uncertainty {
  set work [test_work uncertainty]
  load_start_design
  set program [require_engine]
  if {$program eq ""} {
    return
  }

  step "stitching the mini block with the hand-written chains"
  set changes [prepare_changes $case_dir/chains.changes $work/chains.changes [current_fingerprint $program $work]]
  clutha::apply_changes $changes
  set options [list -corners {fast slow} -setup $case_dir/clutha.setup \
    -fast_libs [corner_libs fast] -slow_libs [corner_libs slow]]
  set sdc [read_text $case_dir/shift.sdc]

  step "exporting links with the mini SDC, which sets no uncertainty"
  clutha::export_links $work/plain.txt -scandef $case_dir/chains.def -sdc $case_dir/shift.sdc {*}$options
  set records [uncertainty_records $work/plain.txt]
  check "one zero record per corner ($records)" {$records eq {fast {{0.0000 0.0000}} slow {{0.0000 0.0000}}}}
  set plain(fast) [link_slacks $work/plain.txt fast]
  set plain(slow) [link_slacks $work/plain.txt slow]
  check "12 links at each corner" {[dict size $plain(fast)] == 12 && [dict size $plain(slow)] == 12}

  # Two settings, so that a figure written from a constant would show
  foreach {name setup hold} {shift 0.15 0.05 other 0.07 0.02} {
    step "exporting links with $setup ns setup and $hold ns hold uncertainty"
    write_text $work/$name.sdc "$sdc\nset_clock_uncertainty -setup $setup \[all_clocks\]\nset_clock_uncertainty -hold $hold \[all_clocks\]\n"
    clutha::export_links $work/$name.txt -scandef $case_dir/chains.def -sdc $work/$name.sdc {*}$options
    set expected [list [format %.4f $setup] [format %.4f $hold]]
    set records [uncertainty_records $work/$name.txt]
    check "fast and slow records read $expected ($records)" \
      {$records eq [dict create fast [list $expected] slow [list $expected]]}

    # OpenSTA's link slacks carry the uncertainty already, which is why the hold-cell step takes them as they are.
    # A lockup latch borrows time, so the setup slack into its D pin stays at zero.
    foreach corner {fast slow} {
      set slacks [link_slacks $work/$name.txt $corner]
      set off {}
      dict for {link values} $plain($corner) {
        if {![dict exists $slacks $link]} {
          lappend off "$link missing"
          continue
        }
        lassign $values plain_hold plain_setup
        lassign [dict get $slacks $link] new_hold new_setup
        if {abs($plain_hold - $new_hold - $hold) > 0.00015} {
          lappend off "$link hold $plain_hold -> $new_hold"
        }
        if {abs($plain_setup - $new_setup - $setup) > 0.00015 && ![string match "* clutha_lockup_* D" $link]} {
          lappend off "$link setup $plain_setup -> $new_setup"
        }
      }
      check "$corner link slacks lose exactly the uncertainty ($off)" {[llength $off] == 0}
    }
  }

  step "one figure for both checks"
  write_text $work/both.sdc "$sdc\nset_clock_uncertainty 0.03 \[get_clocks test_clk\]\n"
  clutha::export_timing $work/both.txt -sdc $work/both.sdc {*}$options
  set records [uncertainty_records $work/both.txt]
  check "setup and hold both 0.03 ns ($records)" {$records eq {fast {{0.0300 0.0300}} slow {{0.0300 0.0300}}}}

  step "refusing an uncertainty that the view cannot carry"
  foreach {name line} {
    pin {set_clock_uncertainty -hold 0.01 [get_pins a1_reg/CLK]}
    itself {set_clock_uncertainty -hold 0.02 -from [get_clocks test_clk] -to [get_clocks test_clk]}
  } {
    write_text $work/$name.sdc "$sdc\n$line\n"
    set failed [catch {clutha::export_timing $work/$name.txt -sdc $work/$name.sdc {*}$options} message]
    check "$name: the export fails ($message)" {$failed && [string match "*failed at corner*" $message]}
    set log $work/$name.txt.work/fast.log
    set reason [expr {[file exists $log] ? [lsearch -inline -glob [split [read_text $log] "\n"] "*cannot carry*"] : "no log"}]
    check "$name: the corner log gives the reason ($reason)" {[string match "*cannot carry*" $reason]}
    check "$name: no view is written" {![file exists $work/$name.txt]}
  }
}
