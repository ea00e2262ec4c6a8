# Mini block, functional mode

# Functional clocks
create_clock -name clk_a -period 1.2 [get_ports clk_a]
create_clock -name clk_b -period 1.5 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b

# Larger uncertainty once the clock tree exists, so that a test can tell the two settings apart
if {$::clock_tree_built} {
  set_clock_uncertainty -setup 0.25 [all_clocks]
} else {
  set_clock_uncertainty -setup 0.10 [all_clocks]
}

# Test-control register in functional mode (scan enable, test mode)
set_case_analysis 0 [get_pins tcr_update_0_reg/Q]
set_case_analysis 0 [get_pins tcr_update_1_reg/Q]

# Functional ports
set_input_delay 0.3 -clock clk_a [get_ports din]
set_output_delay 0.3 -clock clk_b [get_ports dout]
