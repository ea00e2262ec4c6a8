# Electrical repair on the final global routes
#
# The global-route stage repairs slew and capacitance once, on its first routes. Its timing repair and the incremental
# routes that follow then move and reroute nets in the congested strips, and nothing looks at their slew or load again:
# on the header parser at 28 ns the stage's own last estimate showed 24 slews and 8 loads over their limits, the same
# pins that sign-off's extraction failed (run record "Header parser: electrical repair after global route"). This hook
# repairs them on the routes that the detailed router will follow, with the flow's margins, routes the changed nets
# again and repeats while the estimate still finds violators, at most ELECTRICAL_REPAIR_PASSES times (6 by default).
# A pass that leaves violators once the passes are spent is reported and does not stop the flow, since sign-off's
# electrical check then fails on them.
#
# Each pass's incremental route can itself detour a net that was clean. On the header parser's first rerun the third
# pass moved one sink by 6 um, the reroute took its 350 um net over 1,300 um, and the path through it lost 3.1 ns that
# nothing repaired (run record "Header parser: baseline and rerun noise", third freeze). Setup is therefore checked
# once more at the end, and repaired with the stage's margins where the reroutes took it below zero.

proc post_grt_violators {} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $slews $caps]
}

proc post_grt_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair slew and load until the estimate is clean or the passes are spent
proc post_grt_electrical {passes margins label} {
  lassign [post_grt_violators] slews caps
  puts "post_grt: $label, $slews slew and $caps capacitance violators at the final global routes"
  for {set pass 1} {$pass <= $passes && $slews + $caps > 0} {incr pass} {
    repair_design {*}$margins
    post_grt_reroute
    lassign [post_grt_violators] slews caps
    puts "post_grt: after pass $pass, $slews slew and $caps capacitance violators"
  }
  return [expr {$slews + $caps}]
}

set passes 6
if {[info exists ::env(ELECTRICAL_REPAIR_PASSES)] && $::env(ELECTRICAL_REPAIR_PASSES) ne ""} {
  set passes $::env(ELECTRICAL_REPAIR_PASSES)
}
set margins {}
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  lappend margins -slew_margin $::env(SLEW_MARGIN)
}
if {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne ""} {
  lappend margins -cap_margin $::env(CAP_MARGIN)
}

estimate_parasitics -global_routing
set left [post_grt_electrical $passes $margins "before repair"]

# Repair setup that the reroutes cost, then slew and load again
set worst [sta::worst_slack -max]
puts "post_grt: worst setup slack [format %.3f $worst] ns at the final global routes"
if {$worst < 0} {
  repair_timing_helper -setup
  post_grt_reroute
  puts "post_grt: worst setup slack [format %.3f [sta::worst_slack -max]] ns after the setup repair"
  set left [post_grt_electrical $passes $margins "after the setup repair"]
}
if {$left > 0} {
  lassign [post_grt_violators] slews caps
  utl::warn FLW 970 "post_grt: $slews slew and $caps capacitance violators are left after $passes passes"
  report_check_types -max_slew -max_capacitance -violators
}
check_placement -verbose

# The repair's buffers may carry antenna violations of their own
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne ""} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
