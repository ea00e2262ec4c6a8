# Pin constraints

# Ingress, core and test ports on the left edge, transmit and management on the right
set left [get_ports {clk_ing rst_ing_n ing_* clk_core rst_core_n test_clk tcr_* scan_in*}]
set right [get_ports {clk_tx rst_tx_n tx_* mgmt_* scan_out*}]
set_io_pin_constraint -region left:* -pin_names $left
set_io_pin_constraint -region right:* -pin_names $right

# Check that every port has its edge
set placed [llength [concat $left $right]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 911 "pin constraints cover $placed of $ports ports"
}
