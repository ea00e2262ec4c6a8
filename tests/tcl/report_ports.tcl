# Port link slacks in a sign-off session

# Load one corner in sign-off's order: parasitics, then the SDC with the tree built, then the parasitics again
foreach lib $::env(CLUTHA_TEST_LIBS) {
  read_liberty $lib
}
read_db $::env(CLUTHA_TEST_ODB)
proc load_wires {} {
  switch -- $::env(CLUTHA_TEST_WIRES) {
    none {}
    estimate {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      read_spef $::env(CLUTHA_TEST_WIRES)
    }
  }
}
load_wires
set ::clock_tree_built 1
source $::env(CLUTHA_TEST_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
load_wires

proc end_object {inst pin} {
  if {$inst eq "PIN"} {
    return [get_ports $pin]
  }
  return [get_pins $inst/$pin]
}

# Write the reference register, then each link with its hold slack
set out [open $::env(CLUTHA_TEST_OUT) w]
foreach key [array names ::clock_arrival::chosen] {
  puts $out "reference [lindex [split $key ,] 0] [lindex [split $key ,] 1]"
}
set channel [open $::env(CLUTHA_TEST_LINKS) r]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line from_inst from_pin to_inst to_pin
  set from [expr {$from_inst eq "PIN" ? [get_ports $from_pin] : [get_cells $from_inst]}]
  sta::redirect_string_begin
  set failed [catch {report_checks -from $from -to [end_object $to_inst $to_pin] -path_delay min -digits 4} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "report_checks for $line: $message"
  }
  set slack none
  foreach report_line [split $report "\n"] {
    regexp {^\s*(-?[0-9.]+)\s+slack} $report_line -> slack
  }
  puts $out "link $line $slack"
}
close $channel
close $out
