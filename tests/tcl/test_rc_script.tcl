# Wire RC script of the corner processes

source [file join [file dirname [file normalize [info script]]] common.tcl]

set rc_variables {LAYER_PARASITICS_FILE SET_RC_TCL PLATFORM_DIR FLOW_HOME}

# Write a wire RC script that logs each process sourcing it to the marker file and sets its own signal wire
proc marked_script {file marker resistance capacitance} {
  global platform_dir
  file mkdir [file dirname $file]
  write_text $file [join [list \
    "# Wire RC script written by tests/tcl/test_rc_script.tcl" \
    [list source $platform_dir/setRC.tcl] \
    "set_wire_rc -signal -resistance $resistance -capacitance $capacitance" \
    "set marker_channel \[open [list $marker] a\]" \
    "puts \$marker_channel \"\[pid\] [file normalize $file]\"" \
    "close \$marker_channel"] "\n"]\n
  return [file normalize $file]
}

# Clear the four variables, then set the given ones
proc rc_environment {settings} {
  global rc_variables
  foreach name $rc_variables {
    unset -nocomplain ::env($name)
  }
  foreach {name value} $settings {
    set ::env($name) $value
  }
}

# Lines of the marker file as {pid script} pairs
proc marker_lines {marker} {
  if {![file exists $marker]} {
    return {}
  }
  return [lmap line [split [string trim [read_text $marker]] "\n"] {regexp -inline -all {\S+} $line}]
}

# Check that exactly the corner processes sourced the expected script, once each
proc check_sourced {label marker expected corners} {
  set lines [marker_lines $marker]
  set scripts [lsort -unique [lmap line $lines {lindex $line 1}]]
  set pids [lsort -unique [lmap line $lines {lindex $line 0}]]
  check "$label: sourced [llength $lines] times, once by each of $corners corner processes" \
    {[llength $lines] == $corners && [llength $pids] == $corners && [pid] ni $pids}
  check "$label: only [file tail [file dirname $expected]]/[file tail $expected] was sourced ($scripts)" \
    {$scripts eq [list $expected]}
}

# Wire records of a timing view as a dictionary by corner
proc view_wires {file} {
  set wires [dict create]
  foreach record [records_of [view_records $file "clutha-timing 1"] wire] {
    dict set wires [lindex $record 1] [lrange $record 2 3]
  }
  return $wires
}

proc check_wires {label file resistance capacitance} {
  set wires [view_wires $file]
  foreach corner {fast slow} {
    set values [expr {[dict exists $wires $corner] ? [dict get $wires $corner] : "missing"}]
    check "$label: $corner wire model is $resistance ohm/um and $capacitance fF/um ($values)" \
      {[llength $values] == 2 && abs([lindex $values 0] - $resistance) < 1e-4 * $resistance
       && abs([lindex $values 1] - $capacitance) < 1e-4 * $capacitance}
  }
}

run_test rc_script {
  set work [test_work rc_script]
  load_start_design
  set timing_options [list -sdc $case_dir/shift.sdc -setup $case_dir/clutha.setup \
    -fast_libs [corner_libs fast] -slow_libs [corner_libs slow]]
  set kit_flow_home $::env(FLOW_HOME)

  # Each candidate sets its own signal wire, in kilohm and picofarad per micron
  set marker $work/sourced.txt
  set layer_file [marked_script $work/flow/layer_parasitics.tcl $marker 3.1E-03 2.31E-04]
  set set_rc_file [marked_script $work/flow/set_rc.tcl $marker 4.2E-03 3.42E-04]
  set platform_file [marked_script $work/platform/setRC.tcl $marker 5.3E-03 4.53E-04]
  set flow_home_file [marked_script $work/flow_home/platforms/ihp-sg13g2/setRC.tcl $marker 6.4E-03 5.64E-04]
  set option_file [marked_script $work/option/option.tcl $marker 7.5E-03 6.75E-04]
  set all_set [list LAYER_PARASITICS_FILE $layer_file SET_RC_TCL $set_rc_file \
    PLATFORM_DIR $work/platform FLOW_HOME $work/flow_home]

  # Environment, script expected to be sourced, its signal wire in ohm and fF per micron
  set cases [list \
    "LAYER_PARASITICS_FILE ahead of every other source" $all_set $layer_file {3.1 0.231} \
    "SET_RC_TCL when LAYER_PARASITICS_FILE is empty" \
      [lreplace $all_set 1 1 ""] $set_rc_file {4.2 0.342} \
    "SET_RC_TCL when LAYER_PARASITICS_FILE is unset" \
      [lrange $all_set 2 end] $set_rc_file {4.2 0.342} \
    "PLATFORM_DIR when both flow variables are empty" \
      [lreplace [lreplace $all_set 1 1 ""] 3 3 ""] $platform_file {5.3 0.453} \
    "PLATFORM_DIR when both flow variables are unset" \
      [lrange $all_set 4 end] $platform_file {5.3 0.453} \
    "the ihp-sg13g2 platform under FLOW_HOME when nothing else is set" \
      [list FLOW_HOME $work/flow_home] $flow_home_file {6.4 0.564} \
  ]
  foreach {label settings expected wire} $cases {
    step "timing export: $label"
    rc_environment $settings
    file delete $marker $work/timing.txt
    if {[catch {clutha::export_timing $work/timing.txt {*}$timing_options} message]} {
      check "$label: export succeeds ($message)" 0
      continue
    }
    check_sourced $label $marker $expected 2
    check_wires $label $work/timing.txt {*}$wire
  }

  step "timing export: -rc_script ahead of the environment"
  rc_environment $all_set
  file delete $marker $work/timing.txt
  if {[catch {clutha::export_timing $work/timing.txt {*}$timing_options -rc_script $option_file} message]} {
    check "-rc_script: export succeeds ($message)" 0
  } else {
    check_sourced "-rc_script" $marker $option_file 2
    check_wires "-rc_script" $work/timing.txt 7.5 0.675
  }

  step "timing export: the installed kit's script under the real FLOW_HOME"
  rc_environment [list FLOW_HOME $kit_flow_home]
  set kit_script $kit_flow_home/platforms/ihp-sg13g2/setRC.tcl
  check "default_rc_script names the kit's script ([clutha::default_rc_script])" \
    {[file normalize [clutha::default_rc_script]] eq [file normalize $kit_script]}
  set kit_wire [regexp -inline {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} [read_text $kit_script]]
  if {[check "the kit's script sets the signal wire ([lrange $kit_wire 1 2])" {[llength $kit_wire] == 3}]} {
    file delete $work/timing.txt
    if {[catch {clutha::export_timing $work/timing.txt {*}$timing_options} message]} {
      check "kit script: export succeeds ($message)" 0
    } else {
      check_wires "kit script" $work/timing.txt \
        [expr {[lindex $kit_wire 1] * 1e3}] [expr {[lindex $kit_wire 2] * 1e3}]
    }
  }

  step "slack export: the same choice and the script's values in the slack"
  set slack_options [list -sdc $case_dir/func.sdc -fast_libs [corner_libs fast] -slow_libs [corner_libs slow]]
  rc_environment $all_set
  file delete $marker
  set worst {}
  # A fiftyfold signal wire capacitance must show in the slow corner's worst slack
  set heavy_file [marked_script $work/heavy/heavy.tcl $marker 2.07259E-03 8.6536E-03]
  foreach {label settings expected} [list \
      "slack export, LAYER_PARASITICS_FILE" $all_set $layer_file \
      "slack export, SET_RC_TCL" [lrange $all_set 2 end] $set_rc_file \
      "slack export, heavy LAYER_PARASITICS_FILE" [lreplace $all_set 1 1 $heavy_file] $heavy_file] {
    rc_environment $settings
    file delete $marker $work/slack.txt
    if {[catch {clutha::export_slack $work/slack.txt {*}$slack_options} message]} {
      check "$label: export succeeds ($message)" 0
      continue
    }
    check_sourced $label $marker $expected 2
    foreach record [view_records $work/slack.txt "clutha-slack 1"] {
      if {[lrange $record 0 1] eq {corner slow}} {
        dict set worst $expected [lindex $record 3]
      }
    }
  }
  if {[dict exists $worst $layer_file] && [dict exists $worst $heavy_file]} {
    check "heavy wires lower the slow corner's worst slack ([dict get $worst $layer_file] ->\
      [dict get $worst $heavy_file] ns)" {[dict get $worst $heavy_file] < [dict get $worst $layer_file] - 0.01}
  } else {
    check "worst slow slack read from both slack views ($worst)" 0
  }

  step "no wire RC script anywhere"
  set none_cases [list \
    "nothing set" {} \
    "both flow variables empty" {LAYER_PARASITICS_FILE "" SET_RC_TCL ""}]
  foreach {label settings} $none_cases {
    rc_environment $settings
    file delete $marker $work/bad.txt
    set failed [catch {clutha::export_timing $work/bad.txt {*}$timing_options} message]
    check "$label: the export fails ($message)" {$failed}
    foreach name {LAYER_PARASITICS_FILE SET_RC_TCL -rc_script} {
      check "$label: the message names $name" {[string first $name $message] >= 0}
    }
    check "$label: no view is written" {![file exists $work/bad.txt]}
    check "$label: no corner process ran" {![file exists $work/bad.txt.work]}
  }
  rc_environment {}
  set failed [catch {clutha::export_slack $work/bad.txt {*}$slack_options} message]
  check "slack export with nothing set fails naming the three ($message)" \
    {$failed && [string first LAYER_PARASITICS_FILE $message] >= 0 && [string first SET_RC_TCL $message] >= 0
     && [string first -rc_script $message] >= 0}

  step "a named script that cannot be read"
  set missing $work/flow/no_such_rc.tcl
  set unreadable_cases [list \
    "missing LAYER_PARASITICS_FILE" [lreplace $all_set 1 1 $missing] {} \
    "missing SET_RC_TCL" [lreplace [lrange $all_set 2 end] 1 1 $missing] {} \
    "PLATFORM_DIR without setRC.tcl" [list PLATFORM_DIR $work/flow FLOW_HOME $work/flow_home] {} \
    "missing FLOW_HOME platform script" [list FLOW_HOME $work/flow] {} \
    "missing -rc_script" $all_set [list -rc_script $missing]]
  foreach {label settings extra} $unreadable_cases {
    rc_environment $settings
    file delete $marker $work/bad.txt
    set failed [catch {clutha::export_timing $work/bad.txt {*}$timing_options {*}$extra} message]
    check "$label: the export fails ($message)" {$failed && [string first "cannot read wire RC script" $message] >= 0}
    check "$label: no other script was sourced instead" {[llength [marker_lines $marker]] == 0}
    check "$label: no view is written" {![file exists $work/bad.txt]}
  }
  rc_environment [lreplace $all_set 1 1 $missing]
  set failed [catch {clutha::export_slack $work/bad.txt {*}$slack_options} message]
  check "slack export with a missing LAYER_PARASITICS_FILE fails ($message)" \
    {$failed && [string first "cannot read wire RC script" $message] >= 0}
}
