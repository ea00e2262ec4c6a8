# Clutha scan stitching

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_7_branch.odb 3_7_branch.sdc
source $::env(FLOW_ROOT)/flow/dont_touch.tcl
source $::env(FLOW_ROOT)/flow/scan_setup.tcl
source $::env(FLOW_ROOT)/tcl/clutha.tcl

# Keep the synchronisers out of the chains. The test-control register stays unmarked, because the Tcl layer refuses to edit a net that a dont-touch cell drives and the scan-enable pins must join the register's output net. The setup's register record keeps it out of the chains instead
set register [scan_setup_value register]
puts "stitch_clutha: [flow_dont_touch 1 $register] registers marked dont-touch"

# Stitch
set out $::env(RESULTS_DIR)/clutha_stitch
file delete -force $out $out.views
clutha::stitch -setup $::env(CLUTHA_SETUP) -functional_sdc $::env(FUNC_SDC) -out $out
file copy -force $out/scan.def $::env(RESULTS_DIR)/3_8_stitch.scandef

source $::env(FLOW_ROOT)/flow/after_stitch.tcl
orfs_write_db $::env(RESULTS_DIR)/3_8_stitch.odb
