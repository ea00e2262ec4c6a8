# Header parser functional-mode constraints

source /opt/signoff/sdc.tcl

# Periods (ns). The parse clock's period is a placeholder until the period search at full size sets it, and the
# divided clock runs at twice it
if {![info exists ::env(PARSE_PERIOD)]} {
  error "func.sdc: PARSE_PERIOD is not set"
}
set parse_period $::env(PARSE_PERIOD)
set class_period [expr {2 * $parse_period}]
set tcr_period 20.0

# Parse clock
create_clock -name clk -period $parse_period [get_ports clk]

# Divided clock, at the output of its gate on the parse clock's tree. It rises with every second rising edge of clk and
# falls half a parse period later.
create_generated_clock -name clk_class -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins *u_gate_divider.u_icg/GCLK]

# Test-control clock
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# Hold the test-control register in functional mode: its update stage drives scan enable (also the clock gates' test enable), test mode (clock muxes and reset hold) and the port holds, all 0 after reset
foreach register {scan_en test_mode in_hold out_hold} {
  set_case_analysis 0 [get_pins -of_objects [get_cells *u_tcr.$register*] -filter "direction == output"]
}

# Margins
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Input port and divided-clock phase, on the parse clock
set parse_inputs [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_error}]
set parse_outputs [get_ports {in_ready class_phase}]
set parse_outside [at_mean_arrival clk]
set_input_delay {*}$parse_outside -max [expr {0.3 * $parse_period}] $parse_inputs
set_input_delay {*}$parse_outside -min 0.0 $parse_inputs
set_output_delay {*}$parse_outside -max [expr {0.3 * $parse_period}] $parse_outputs
set_output_delay {*}$parse_outside -min 0.0 $parse_outputs

# Result and management ports, on the divided clock
set class_inputs [get_ports {res_ready mgmt_valid mgmt_write mgmt_addr* mgmt_wdata*}]
set class_outputs [concat [get_ports -filter "direction == output" res_*] [get_ports {mgmt_ready mgmt_rvalid mgmt_rdata*}]]
set class_outside [at_mean_arrival clk_class]
set_input_delay {*}$class_outside -max [expr {0.3 * $class_period}] $class_inputs
set_input_delay {*}$class_outside -min 0.0 $class_inputs
set_output_delay {*}$class_outside -max [expr {0.3 * $class_period}] $class_outputs
set_output_delay {*}$class_outside -min 0.0 $class_outputs

# Test-control port
set tcr_outside [at_mean_arrival tcr_clk]
set_input_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports {tcr_di tcr_update}]
set_input_delay {*}$tcr_outside -min 0.0 [get_ports {tcr_di tcr_update}]
set_output_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports tcr_do]
set_output_delay {*}$tcr_outside -min 0.0 [get_ports tcr_do]

# Scan ports
# Hold the scan inputs at 0, as the tester does outside shift mode
set_case_analysis 0 [get_ports scan_in*]

# Budget each scan output against the clock of the flop that ends its chain, since a chain may end in either domain
set scan_outside {}
foreach port [get_ports scan_out*] {
  set domain ""
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    foreach clock [get_property $start clocks] {
      set domain [get_name $clock]
    }
  }
  if {$domain eq ""} continue
  if {![dict exists $scan_outside $domain]} {
    dict set scan_outside $domain [at_mean_arrival $domain]
  }
  set period [get_property [get_clocks $domain] period]
  set_output_delay {*}[dict get $scan_outside $domain] -max [expr {0.3 * $period}] $port
  set_output_delay {*}[dict get $scan_outside $domain] -min 0.0 $port
}

# Resets are asynchronous and reach the logic only through synchronisers or the test-control register, so bound them instead of timing them against a clock
set_max_delay $parse_period -from [get_ports {rst_parse_n rst_class_n tcr_rst_n}]
set_false_path -hold -from [get_ports {rst_parse_n rst_class_n tcr_rst_n}]

# Scan data pins capture nothing here, because the case analysis above holds scan enable at 0. Bound their paths by the test clock's period rather than time chain links between the domains as functional paths, and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
set shift_period 20.0
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCD"]
set_max_delay $shift_period -ignore_clock_latency -to $scan_data_pins
set_false_path -hold -to $scan_data_pins

# Lockup latches pass scan data alone, because every path out of them ends at a scan data pin bounded above. Bound their D pins the same way, so that the latches' time borrowing does not stand as the worst functional slack and hide the margin of the real paths
set lockup_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_dl*"] -filter "lib_pin_name == D"]
if {[llength $lockup_data_pins] > 0} {
  set_max_delay $shift_period -ignore_clock_latency -to $lockup_data_pins
  set_false_path -hold -to $lockup_data_pins
}
