# Tiny block place and route

set case_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist $::env(TINY_NETLIST)
set out_dir $::env(TINY_OUT)

# Read kit and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $netlist
link_design tiny

# Build the floorplan
initialize_floorplan -die_area {0 0 70 70} -core_area {7.2 7.56 62.88 62.16} -site CoreSite
source $platform/make_tracks.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Mark the synchroniser dont-touch
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *sync_stage* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Place pins and cells
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
detailed_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

# Route
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -verbose 0

file mkdir $out_dir
write_db $out_dir/tiny.odb
write_verilog $out_dir/tiny.v

# List the dont-touch instances for the judge
set handle [open $out_dir/tiny.dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle [$inst getName]
  }
}
close $handle
puts "wrote $out_dir/tiny.odb"
