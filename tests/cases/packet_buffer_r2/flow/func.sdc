# Packet buffer functional-mode constraints, second revision

source /opt/signoff/sdc.tcl

# Periods (ns)
set ing_period 28.0
set core_period 23.0
set tx_period 15.0
set tcr_period 20.0

# Functional clocks
create_clock -name clk_ing -period $ing_period [get_ports clk_ing]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]

# Test-control clock
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# Hold the test-control register in functional mode: its update stage drives scan enable, test mode (clock muxes and reset hold) and the port holds, all 0 after reset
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

# Ingress port
set ing_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_bytes* ing_queue* ing_error}]
set ing_outside [at_mean_arrival clk_ing]
set_input_delay {*}$ing_outside -max [expr {0.3 * $ing_period}] $ing_inputs
set_input_delay {*}$ing_outside -min 0.0 $ing_inputs
set_output_delay {*}$ing_outside -max [expr {0.3 * $ing_period}] [get_ports ing_ready]
set_output_delay {*}$ing_outside -min 0.0 [get_ports ing_ready]

# Transmit and management ports
set tx_inputs [get_ports {tx_ready mgmt_valid mgmt_write mgmt_addr* mgmt_wdata*}]
set tx_outputs [get_ports {tx_valid tx_data* tx_sop tx_eop tx_bytes* tx_abort tx_frame tx_frame_queue*
  mgmt_ready mgmt_rvalid mgmt_rdata*}]
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max [expr {0.3 * $tx_period}] $tx_inputs
set_input_delay {*}$tx_outside -min 0.0 $tx_inputs
set_output_delay {*}$tx_outside -max [expr {0.3 * $tx_period}] $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs

# Test-control port
set tcr_outside [at_mean_arrival tcr_clk]
set_input_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports {tcr_di tcr_update}]
set_input_delay {*}$tcr_outside -min 0.0 [get_ports {tcr_di tcr_update}]
set_output_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports tcr_do]
set_output_delay {*}$tcr_outside -min 0.0 [get_ports tcr_do]

# Scan ports
# Hold the scan inputs at 0, as the tester does outside shift mode
set_case_analysis 0 [get_ports scan_in*]

# Budget each scan output against the clock of the flop that ends its chain, since a chain may end in any domain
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
set_max_delay $tx_period -from [get_ports {rst_ing_n rst_core_n rst_tx_n tcr_rst_n}]
set_false_path -hold -from [get_ports {rst_ing_n rst_core_n rst_tx_n tcr_rst_n}]

# Domain crossings pass Gray pointers and FIFO words qualified by synchronisers, so bound each to the faster of its two periods instead of timing it
set ing_core_bound [expr {min($ing_period, $core_period)}]
set core_tx_bound [expr {min($core_period, $tx_period)}]
set_max_delay $ing_core_bound -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk_core]
set_max_delay $ing_core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ing]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ing] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ing]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Scan data pins capture nothing here, because the case analysis above holds scan enable at 0. Bound their paths by the test clock's period rather than time chain links between domains as functional crossings, and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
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
