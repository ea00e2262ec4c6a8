# Trace of a stitched block copy

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_8_stitch.odb 3_7_branch.sdc
source $::env(FLOW_ROOT)/flow/dont_touch.tcl
source $::env(FLOW_ROOT)/tcl/clutha.tcl

# Mark the registers again, since the stitch step clears the flags before it writes the database
puts "trace_block: [flow_dont_touch 1] registers marked dont-touch"

# Trace every chain against the stitch's SCANDEF
set out $::env(RESULTS_DIR)/fault_trace
file delete -force $out $out.views
clutha::trace -setup $::env(CLUTHA_SETUP) -scandef $::env(RESULTS_DIR)/3_8_stitch.scandef -out $out

# Write the netlist and its dont-touch instances for the judge only after a clean trace
set handle [open $::env(RESULTS_DIR)/3_8_stitch.dont_touch w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle [$inst getName]
  }
}
close $handle
write_verilog $::env(RESULTS_DIR)/3_8_stitch.v
