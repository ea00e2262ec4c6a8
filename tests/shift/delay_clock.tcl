# Capture clock of a chain link delayed

source $::env(SCRIPTS_DIR)/load.tcl
load_design hold_fault_in.odb hold_fault_in.sdc
source $::env(FLOW_ROOT)/tcl/clutha.tcl

set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/hold_fault.odb
file delete $output
set master_name sg13g2_dlygate4sd3_1
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  utl::error FLW 990 "delay_clock: the libraries have no $master_name"
}

# Return the instance whose name, read without escapes, is the given one
proc find_plain {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return NULL
}

# Return the iterm of an instance that clocks it as a register
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
      return $iterm
    }
  }
  return NULL
}

# Return whether an instance is a scan flop, which has a test cell in Liberty
proc is_scan_flop {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && ![clutha::is_null [$cell test_cell]]}]
}

# Take the receiver of the removed hold cell, or else the nearest pair of scan flops that sit on one clock net and
# follow each other on a chain with nothing between them. Their clock paths part at the last net only, so the link's
# hold slack is about the launcher's clock-to-output time, less the receiver's hold time.
set load [expr {[info exists ::env(HOLD_FAULT_LOAD)] ? $::env(HOLD_FAULT_LOAD) : ""}]
if {$load ne ""} {
  set cut [string last / $load]
  set receiver [find_plain [string range $load 0 [expr {$cut - 1}]]]
  if {$receiver eq "NULL"} {
    utl::error FLW 991 "delay_clock: no instance [string range $load 0 [expr {$cut - 1}]] in the database"
  }
  set pin_name [string range $load [expr {$cut + 1}] end]
  puts "delay_clock: receiver $load, from the removed hold cell"
} else {
  set best {}
  foreach link [clutha::read_scandef_links $::env(HOLD_FAULT_SCANDEF)] {
    lassign $link from_name from_pin to_name to_pin
    if {$from_name eq "PIN" || $to_name eq "PIN"} continue
    set from [$block findInst $from_name]
    set to [$block findInst $to_name]
    if {$from eq "NULL" || $to eq "NULL" || ![is_scan_flop $from] || ![is_scan_flop $to]} continue
    set data [[$from findITerm $from_pin] getNet]
    if {$data eq "NULL" || $data ne [[$to findITerm $to_pin] getNet]} continue
    set from_clock [clock_iterm $from]
    set to_clock [clock_iterm $to]
    if {$from_clock eq "NULL" || $to_clock eq "NULL" || [$from_clock getNet] ne [$to_clock getNet]} continue
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $to $to_pin]
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "delay_clock: no chain link in $::env(HOLD_FAULT_SCANDEF) joins two scan flops on one clock net"
  }
  lassign $best distance receiver pin_name
  set load [string map {\\ {}} [$receiver getName]]/$pin_name
  puts "delay_clock: receiver $load, the nearest link between two scan flops on one clock net"
}
set clock [clock_iterm $receiver]
if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
  utl::error FLW 993 "delay_clock: [$receiver getName] has no connected clock pin"
}
set clock_net [$clock getNet]
puts "delay_clock: load $load"

# Put the delay cell between the clock net and the receiver's clock pin, placed beside the receiver with every other
# cell locked
remove_fillers
global_route -start_incremental
set delay_name hold_fault_delay
set delay [odb::dbInst_create $block $master $delay_name]
set delayed [odb::dbNet_create $block ${delay_name}_out]
$delayed setSigType CLOCK
$clock disconnect
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $delayed
$clock connect $delayed
$delay setOrient R0
$delay setLocation {*}[$receiver getLocation]
$delay setPlacementStatus PLACED
clutha::legalise_new $block [dict create $delay_name 1]
global_connect
puts "delay_clock: $delay_name ($master_name) at [$delay getLocation] drives\
  [$receiver getName]/[[$clock getMTerm] getName] from [$clock_net getName]"

# Route both nets again
if {[$clock_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$clock_net getWire]
}
global_route -end_incremental

# Take the non-default rules off the other clock nets while the router runs, as the hold repair does, since the
# router reads their pin stubs back at the rule's spacing and would move them
set nondefault [dict create]
foreach net [$block getNets] {
  if {$net eq $clock_net || [$net getNonDefaultRule] eq "NULL"} continue
  dict set nondefault [$net getName] [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set report $::env(RESULTS_DIR)/hold_fault_drc.rpt
detailed_route -output_drc $report {*}$arguments
set repairs 0
while {[check_antennas] && $repairs < 3} {
  repair_antennas
  detailed_route -output_drc $report {*}$arguments
  incr repairs
}
dict for {name rule} $nondefault {
  [$block findNet $name] setNonDefaultRule $rule
}

# Refuse a copy that the router left with violations, since the hold repair's checks would count them
set markers 0
if {[file exists $report]} {
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas]
puts "delay_clock: $markers routing and $antennas antenna violations after routing"
if {$markers > 0 || $antennas > 0} {
  utl::error FLW 994 "delay_clock: the rerouted copy has violations, see $report"
}

# Fill and write
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $output
puts "delay_clock: wrote $output"
