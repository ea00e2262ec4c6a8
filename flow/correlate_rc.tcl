# Wire RC correlation: what the flow's estimate gives against what sign-off's extraction gives, net by net
#
# Usage: openroad -no_init -exit flow/correlate_rc.tcl, with the environment:
#   RC_ODB     a routed final database
#   RC_SPEF    sign-off's extracted SPEF of that database (one corner)
#   RC_LIBS    the Liberty files of that corner, space-separated
#   RC_SCRIPT  the wire RC script whose per-unit values the flow estimates with now
#   RC_CSV     the table to write
#   MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, as in the flow
#
# The database is routed globally again with the flow's layer adjustments for the global-route estimate. Each signal
# or clock net with a driver and a load gives one row: its estimated wire capacitance and resistance from placement and from
# global route, the extracted ones from the SPEF, its pin count, and its detailed route's length on each routing layer
# and via count on each cut layer. (The global router's own layer lengths are not taken: grt::route_layer_lengths
# crashes on this database after a fresh global route.)
# scripts/correlate_rc.py fits the per-unit values to the table.

foreach name {RC_ODB RC_SPEF RC_LIBS RC_SCRIPT RC_CSV MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "correlate_rc: $name is not set"
    exit 2
  }
}
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)
source $::env(RC_SCRIPT)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Layers in stack order: routing layers by name, cut layers as vias
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [list [$layer getName] [expr {[$layer getRoutingLevel] != 0}]]
}

proc net_rows {} {
  set rows {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net isSpecial]} continue
    set drivers [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr drivers [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$drivers != 1 || $loads < 1} continue
    lappend rows [get_full_name $net]
  }
  return $rows
}

proc wire_rc {net_name} {
  set net [get_nets $net_name]
  return [list [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance [sta::cmd_scene] max]]
}

set names [net_rows]
puts "correlate_rc: [llength $names] signal nets with one driver"

# Placement estimate: its capacitance over the signal wire's per-unit value is the Steiner length
estimate_parasitics -placement
foreach name $names {
  set placement($name) [wire_rc $name]
}

global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach name $names {
  set grt($name) [wire_rc $name]
}

read_spef $::env(RC_SPEF)
foreach name $names {
  set rcx($name) [wire_rc $name]
  set wire [[sta::sta_to_db_net [get_nets $name]] getWire]
  set lengths($name) [expr {$wire eq "NULL" ? {} : [drt::route_layer_lengths $wire]}]
}

set handle [open $::env(RC_CSV) w]
set header {net type pins placement_res placement_cap grt_res grt_cap rcx_res rcx_cap}
foreach layer $layers {
  lassign $layer name routing
  lappend header [expr {$routing ? "len_$name" : "vias_$name"}]
}
puts $handle [join $header ,]
set written 0
foreach name $names {
  set type [string tolower [[sta::sta_to_db_net [get_nets $name]] getSigType]]
  set row [list $name $type [llength [get_pins -quiet -of_objects [get_nets $name]]]]
  foreach pair [list $placement($name) $grt($name) $rcx($name)] {
    lassign $pair res cap
    lappend row [format %.6e $res] [format %.6e $cap]
  }
  foreach layer $layers length $lengths($name) {
    lassign $layer lname routing
    if {$lname eq ""} break
    if {$length eq ""} { set length 0 }
    lappend row [expr {$routing ? [ord::dbu_to_microns $length] : $length}]
  }
  puts $handle [join $row ,]
  incr written
}
close $handle
puts "correlate_rc: $written rows written to $::env(RC_CSV)"
