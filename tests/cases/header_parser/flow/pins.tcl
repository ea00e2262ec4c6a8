# Pin constraints

# Input port, parse clock, resets and test ports on the left edge, result and management ports on the right
set left [get_ports {clk rst_parse_n rst_class_n in_* class_phase test_clk tcr_* scan_in*}]
set right [get_ports {res_* mgmt_* scan_out*}]
set_io_pin_constraint -region left:* -pin_names $left
set_io_pin_constraint -region right:* -pin_names $right

# Check that every port has its edge
set placed [llength [concat $left $right]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 911 "pin constraints cover $placed of $ports ports"
}
