# Shift-mode exception dump

foreach name {EXEMPT_ODB EXEMPT_OUT EXEMPT_LIBERTY EXEMPT_SDC EXEMPT_ROOT EXEMPT_WRITTEN} {
  if {![info exists ::env($name)]} {
    puts "exempt: ERROR set $name"
    exit 2
  }
}
foreach path $::env(EXEMPT_LIBERTY) {
  read_liberty $path
}
read_db $::env(EXEMPT_ODB)
set block [ord::get_db_block]

# Read the mode's SDC as sign-off does: its variables as Tcl and environment variables, from the project's root,
# on the built clock tree, with clocks propagated afterwards
if {[info exists ::env(EXEMPT_VARS)]} {
  foreach {name value} $::env(EXEMPT_VARS) {
    set ::$name $value
    set ::env($name) $value
  }
}
set ::clock_tree_built 1

# Note the commands whose effect write_sdc leaves out, so that the check refuses them
set unwritten {}
proc unwritten {command origin args} {
  global unwritten
  if {$command ni $unwritten} {
    lappend unwritten $command
  }
  uplevel 1 [list $origin {*}$args]
}
foreach command {set_disable_inferred_clock_gating set_assigned_delay set_assigned_check set_assigned_transition
                 set_ideal_network set_ideal_latency set_ideal_transition read_sdf} {
  if {[info commands ::$command] eq ""} {
    continue
  }
  set origin [namespace origin ::$command]
  if {$origin eq "::$command"} {
    set origin ::exempt_real_$command
    rename ::$command $origin
  } else {
    rename ::$command {}
  }
  interp alias {} ::$command {} unwritten $command $origin
}

set here [pwd]
cd $::env(EXEMPT_ROOT)
foreach file $::env(EXEMPT_SDC) {
  if {[catch {uplevel #0 [list source $file]} message]} {
    puts "exempt: ERROR reading $file: $message"
    exit 2
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write back what the timer holds
set written $::env(EXEMPT_WRITTEN)
write_sdc -no_timestamp -digits 6 $written
puts "exempt: wrote the constraints as OpenSTA holds them to $written"

set records {}
set exception_count 0

# Turn an object list of the written SDC into "kind name" pairs
proc objects {value} {
  set found {}
  foreach item $value {
    if {![regexp {^(ports|pins|clocks|cells|nets):(.*)$} $item -> kind name]} {
      error "unreadable object \"$item\""
    }
    lappend found [list $kind [string map {\\ {}} $name]]
  }
  return $found
}

# Record a path exception with its flags, points and value
proc exception {command args} {
  global records exception_count
  set id [incr exception_count]
  set flags {}
  set points {}
  set value -
  set through 0
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -setup - -hold - -rise - -fall - -ignore_clock_latency - -reset_path - -start - -end {
        lappend flags [string range $word 1 end]
      }
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        incr at
        set role [string range $word 1 end]
        if {$role eq "through"} {
          set role through[incr through]
        }
        foreach object [objects [lindex $args $at]] {
          lappend points [list $role {*}$object]
        }
      }
      -comment {
        incr at
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command: unknown option $word"
        }
        if {$value ne "-"} {
          error "$command: second value $word"
        }
        set value $word
      }
    }
  }
  lappend records [list exception $id $command [expr {[llength $flags] ? [join $flags ,] : "-"}] $value]
  foreach point $points {
    lappend records [list point $id {*}$point]
  }
  return ""
}

proc case_analysis {value object} {
  global records
  foreach item [objects $object] {
    lappend records [list case $value {*}$item]
  }
  return ""
}

# Note a constraint that exempts nothing, or one of a kind that the check must refuse
proc other {command args} {
  global records
  lappend records [list command $command]
  return ""
}
proc refused {command args} {
  global records
  lappend records [list refused $command]
  return ""
}

# Parse the written file in an interpreter that knows only these commands, so that anything else stops the parse
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ne "list"} {
    $reader hide $command
  }
}
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader alias get_$kind apply {{kind name} {return $kind:$name}} $kind
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  $reader alias $command exception $command
}
$reader alias set_case_analysis case_analysis
foreach command {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                 set_clock_latency set_clock_transition set_input_delay set_output_delay set_load set_driving_cell
                 set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout
                 set_min_capacitance set_max_area set_units set_wire_load_mode set_wire_load_model set_operating_conditions
                 set_port_fanout_number set_fanout_load set_min_pulse_width set_clock_gating_check set_drive} {
  $reader alias $command other $command
}
foreach command {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
                 set_data_check set_max_time_borrow set_ideal_network set_ideal_latency set_ideal_transition
                 set_disable_inferred_clock_gating set_resistance group_path} {
  $reader alias $command refused $command
}
set parse_error ""
if {[catch {$reader invokehidden source $written} message]} {
  set line ?
  regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
  set parse_error "$written:$line: $message"
}
interp delete $reader

# Write the exceptions, then the netlist with every signal pin's net
set out [open $::env(EXEMPT_OUT) w]
puts $out "exempt-dump 1"
puts $out "database $::env(EXEMPT_ODB)"
if {$parse_error ne ""} {
  puts $out [list unparsed [string map {\n { }} $parse_error]]
}
foreach record $records {
  puts $out [join $record " "]
}
foreach command $unwritten {
  puts $out "refused $command"
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts $out "supply [string map {\\ {}} [$net getName]] [$net getSigType]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
  puts $out "port [string map {\\ {}} [$bterm getName]] [$bterm getIoType] $net_name"
}
set instances 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  puts $out "inst $name [[$inst getMaster] getName]"
  incr instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_name -
    } else {
      set net_name [string map {\\ {}} [$net getName]]
    }
    puts $out "pin $name [[$iterm getMTerm] getName] [$iterm getIoType] $net_name"
  }
}
puts $out "end $exception_count $instances"
close $out
puts "exempt: wrote $exception_count exceptions and $instances instances of $::env(EXEMPT_ODB) to $::env(EXEMPT_OUT)"
