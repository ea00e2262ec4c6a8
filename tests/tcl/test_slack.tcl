# Functional slack view

source [file join [file dirname [file normalize [info script]]] common.tcl]

# A field of a slack view as written; expr would turn inf into Inf
proc slack_field {slacks key} {
  if {[dict exists $slacks $key]} {
    return [dict get $slacks $key]
  }
  return missing
}

# Records of a slack view, checked for order and form, as corner and slack dictionaries
proc read_slack_view {file} {
  set records [view_records $file "clutha-slack 1"]
  set corners [dict create]
  set slacks [dict create]
  set bad {}
  set late_corner 0
  foreach record $records {
    switch -- [lindex $record 0] {
      corner {
        if {[dict size $slacks] > 0} {
          set late_corner 1
        }
        if {[llength $record] != 4 || [lindex $record 2] ne "worst" || ![string is double -strict [lindex $record 3]]
            || [dict exists $corners [lindex $record 1]]} {
          lappend bad $record
        }
        dict set corners [lindex $record 1] [lindex $record 3]
      }
      slack {
        lassign $record keyword corner inst value
        if {[llength $record] != 4 || ![dict exists $corners $corner] || [dict exists $slacks $corner,$inst]
            || !($value eq "inf" || [regexp {^-?[0-9]+\.[0-9]+$} $value])} {
          lappend bad $record
        }
        dict set slacks $corner,$inst $value
      }
      default {
        lappend bad $record
      }
    }
  }
  check "[file tail $file]: every record well formed ([lrange $bad 0 2])" {[llength $bad] == 0}
  check "[file tail $file]: corner records come before the slack records" {!$late_corner}
  return [list $corners $slacks]
}

run_test slack {
  set work [test_work slack]
  load_start_design
  set block [ord::get_db_block]
  set options [list -sdc $case_dir/func.sdc -fast_libs [corner_libs fast] -slow_libs [corner_libs slow]]

  # Every flop of the netlist; the memory is a macro and gets no record
  set registers {tcr_shift_0_reg tcr_shift_1_reg tcr_update_0_reg tcr_update_1_reg a0_reg a1_reg a2_reg a3_reg
    neg_reg sync_reg b0_reg b1_reg b2_reg}

  step "exporting the slack view at both corners"
  set start [clock milliseconds]
  clutha::export_slack $work/slack.txt {*}$options
  puts "  export took [expr {[clock milliseconds] - $start}] ms"
  lassign [read_slack_view $work/slack.txt] corners slacks
  check "header is clutha-slack 1" {[lindex [split [read_text $work/slack.txt] "\n"] 0] eq "clutha-slack 1"}
  check "one corner record each for fast and slow ([dict keys $corners])" \
    {[lsort [dict keys $corners]] eq {fast slow}}

  step "checking the register records"
  foreach corner {fast slow} {
    set missing {}
    foreach inst $registers {
      if {![dict exists $slacks $corner,$inst]} {
        lappend missing $inst
      }
    }
    check "$corner: a record for each of the [llength $registers] registers (missing: $missing)" {[llength $missing] == 0}
    set names [lmap key [dict keys $slacks $corner,*] {string range $key [string length $corner,] end}]
    set strange {}
    foreach inst $names {
      set db_inst [$block findInst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
        lappend strange $inst
      }
    }
    check "$corner: no record for a macro or a missing instance ($strange)" {[llength $strange] == 0}
    check "$corner: no record for the memory" {![dict exists $slacks $corner,queue_ram]}
    set extra [lmap inst $names {expr {$inst in $registers ? [continue] : $inst}}]
    puts "  $corner: [llength $names] records, beyond the flops: $extra"
    set finite [lmap inst $registers {expr {[dict exists $slacks $corner,$inst] && [dict get $slacks $corner,$inst] ne "inf" ? $inst : [continue]}}]
    check "$corner: some registers have a finite slack ($finite)" {[llength $finite] >= 4}
    foreach inst {tcr_shift_0_reg tcr_update_1_reg} {
      check "$corner: $inst, on no functional clock, is inf" \
        {[dict exists $slacks $corner,$inst] && [dict get $slacks $corner,$inst] eq "inf"}
    }
  }
  check "the slow corner's worst slack lies below the fast one's ([dict get $corners slow] < [dict get $corners fast])" \
    {[dict get $corners slow] < [dict get $corners fast]}

  step "comparing with report_checks, one corner loaded"
  write_db $work/compare.odb
  write_text $work/registers.txt [join $registers "\n"]
  foreach corner {fast slow} {
    set ::env(CLUTHA_TEST_ODB) $work/compare.odb
    set ::env(CLUTHA_TEST_LIBS) [corner_libs $corner]
    set ::env(CLUTHA_TEST_SDC) $case_dir/func.sdc
    set ::env(CLUTHA_TEST_REGISTERS) $work/registers.txt
    set ::env(CLUTHA_TEST_OUT) $work/report_$corner.txt
    set failed [catch {exec openroad -no_init -no_splash -threads 1 -exit $test_dir/report_slack.tcl \
      >& $work/report_$corner.log} message]
    if {![check "$corner report_checks process succeeds" {!$failed}]} {
      continue
    }
    set lines [split [string trim [read_text $work/report_$corner.txt]] "\n"]
    check "$corner report lists the worst slack and every register ([llength $lines] lines)" \
      {[llength $lines] == [llength $registers] + 1}
    foreach line $lines {
      lassign $line name reported
      if {$name eq "worst"} {
        set exported [dict get $corners $corner]
        check "$corner worst slack: exported $exported, report_checks $reported" \
          {[string is double -strict $reported] && abs($exported - $reported) < 0.00015}
        continue
      }
      set exported [slack_field $slacks $corner,$name]
      if {$reported eq "none"} {
        check "$corner $name: exported $exported, report_checks finds no path" {$exported eq "inf"}
      } else {
        check "$corner $name: exported $exported, report_checks $reported" \
          {[string is double -strict $exported] && abs($exported - $reported) < 0.00015}
      }
    }
  }

  step "exporting after the clock tree"
  clutha::export_slack $work/slack_tree.txt {*}$options -tree_built
  lassign [read_slack_view $work/slack_tree.txt] tree_corners tree_slacks
  # The SDC adds 0.15 ns of setup uncertainty when the tree is built
  set shifted {}
  set compared 0
  foreach key [dict keys $slacks] {
    set before [dict get $slacks $key]
    set after [slack_field $tree_slacks $key]
    if {$before eq "inf" || $after eq "inf" || $after eq "missing"} {
      if {$before ne $after} {
        lappend shifted "$key $before $after"
      }
      continue
    }
    incr compared
    if {abs(($before - $after) - 0.15) > 0.00015} {
      lappend shifted "$key $before $after"
    }
  }
  check "with -tree_built every finite slack is 0.15 ns lower, as the SDC's tree setting gives ($compared compared; off: [lrange $shifted 0 3])" \
    {$compared > 0 && [llength $shifted] == 0}
  foreach corner {fast slow} {
    set before [dict get $corners $corner]
    set after [dict get $tree_corners $corner]
    check "$corner worst slack drops by 0.15 ns with -tree_built ($before -> $after)" {abs(($before - $after) - 0.15) < 0.00015}
  }

  step "exporting one corner"
  clutha::export_slack $work/slack_slow.txt {*}$options -corners slow
  lassign [read_slack_view $work/slack_slow.txt] slow_corners slow_slacks
  check "only the slow corner record ([dict keys $slow_corners])" {[dict keys $slow_corners] eq {slow}}
  set differ {}
  foreach key [dict keys $slacks slow,*] {
    if {![dict exists $slow_slacks $key] || [dict get $slow_slacks $key] ne [dict get $slacks $key]} {
      lappend differ $key
    }
  }
  check "the same slow records as the two-corner export (differ: [lrange $differ 0 3])" \
    {[llength $differ] == 0 && [dict size $slow_slacks] == [llength [dict keys $slacks slow,*]]}

  step "checking errors"
  set failed [catch {clutha::export_slack $work/bad.txt {*}[lreplace $options 1 1 $work/missing.sdc]} message]
  check "a missing SDC is rejected ($message)" {$failed && [string match "*missing.sdc*" $message]}
  set failed [catch {clutha::export_slack $work/bad.txt {*}$options -corners {fast typical}} message]
  check "a bad corner name is rejected ($message)" {$failed && [string match "*typical*" $message]}
  set failed [catch {clutha::export_slack $work/bad.txt {*}[lrange $options 2 end]} message]
  check "an export without -sdc is rejected ($message)" {$failed}
  write_text $work/no_clock.sdc "# no clock, so no constrained path\nset_case_analysis 0 \[get_pins tcr_update_1_reg/Q\]\n"
  set failed [catch {clutha::export_slack $work/bad.txt {*}[lreplace $options 1 1 $work/no_clock.sdc]} message]
  check "a corner without a constrained setup path is rejected ($message)" {$failed}
  check "no view is left after a failure" {![file exists $work/bad.txt]}
}
