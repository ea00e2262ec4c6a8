# Register output slacks from report_checks

# Load one corner as the calling test describes it
foreach lib $::env(CLUTHA_TEST_LIBS) {
  read_liberty $lib
}
read_db $::env(CLUTHA_TEST_ODB)
set ::clock_tree_built 0
read_sdc $::env(CLUTHA_TEST_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Lowest slack of the setup paths in a report (one per path group), or none
proc report_slack {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -path_delay max -digits 4} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "report_checks $args: $message"
  }
  set worst none
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value] && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Write the corner's worst slack, then each register's worst slack through its outputs
set out [open $::env(CLUTHA_TEST_OUT) w]
puts $out "worst [report_slack]"
set channel [open $::env(CLUTHA_TEST_REGISTERS) r]
foreach inst [split [string trim [read $channel]] "\n"] {
  set worst none
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set value [report_slack -through $pin]
    if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  puts $out "$inst $worst"
}
close $channel
close $out
