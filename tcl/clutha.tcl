# clutha-scan Tcl layer

namespace eval clutha {
  variable version 2.0
  variable script_file [file normalize [info script]]
  variable early_derate 0.95
  variable late_derate 1.05
  variable orients {R0 R90 R180 R270 MX MY MXR90 MYR90}
}

# Messages

proc clutha::progress {message} {
  puts "clutha: $message"
  flush stdout
}

proc clutha::fail {message} {
  return -code error "clutha: $message"
}

proc clutha::current_block {} {
  set db [ord::get_db]
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    fail "no design is loaded"
  }
  set block [$chip getBlock]
  if {$block eq "NULL" || $block eq ""} {
    fail "no design is loaded"
  }
  return $block
}

proc clutha::is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc clutha::is_supply {sig_type} {
  return [expr {$sig_type eq "POWER" || $sig_type eq "GROUND"}]
}

proc clutha::ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc clutha::write_lines {file lines} {
  file mkdir [file dirname [file normalize $file]]
  set partial $file.part
  set channel [open $partial w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $partial $file
}

# Read a line-oriented exchange file as {line_number fields} pairs after its header
proc clutha::read_records {file header} {
  if {![file readable $file]} {
    fail "$file: cannot read"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set records {}
  set line_number 0
  set seen_header 0
  foreach line [split $text "\n"] {
    incr line_number
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $trimmed]
    if {!$seen_header} {
      if {$fields ne $header} {
        fail "$file:$line_number: expected header '$header'"
      }
      set seen_header 1
      continue
    }
    lappend records [list $line_number $fields]
  }
  if {!$seen_header} {
    fail "$file: empty file, expected header '$header'"
  }
  return $records
}

proc clutha::lowercase_direction {io_type} {
  switch -- $io_type {
    INPUT {return input}
    OUTPUT {return output}
    default {return inout}
  }
}

proc clutha::master_class {master} {
  # Keep the LEF class and drop its subclass (CORE_TIELOW is CORE)
  return [lindex [split [$master getType] _] 0]
}

proc clutha::placement_status {inst} {
  set status [$inst getPlacementStatus]
  switch -- $status {
    NONE {return UNPLACED}
    SUGGESTED {return PLACED}
    default {return $status}
  }
}

proc clutha::loaded_liberty_files {} {
  set files {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    set library [$iterator next]
    lappend files [file normalize [sta::liberty_library_property $library filename]]
  }
  $iterator finish
  return $files
}

# Design view

# Records of one kind, sorted on their first field
proc clutha::sorted_records {kind entries} {
  set records {}
  foreach entry [lsort -index 0 $entries] {
    lappend records "$kind [join $entry { }]"
  }
  return $records
}

# Comma-separated names of the flags that are set, or - for none
proc clutha::flag_field {flags} {
  set names {}
  foreach {set name} $flags {
    if {$set} {
      lappend names $name
    }
  }
  return [expr {[llength $names] > 0 ? [join $names ,] : "-"}]
}

proc clutha::export_design {file} {
  set block [current_block]
  set lines [list "clutha-design 2"]
  lappend lines "design [$block getName]"
  lappend lines "units [$block getDbUnitsPerMicron]"

  # Record the Liberty files of the session
  set liberty_files [loaded_liberty_files]
  if {[llength $liberty_files] == 0} {
    fail "export_design: no Liberty file is loaded"
  }
  foreach path $liberty_files {
    lappend lines "liberty $path"
  }

  # Write die, core and rows
  set die [$block getDieArea]
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set core [$block getCoreArea]
  lappend lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend lines "row [join $row { }]"
  }

  # Collect instances and their masters
  set inst_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set insts($name) $inst
    lappend inst_names $name
    set master [$inst getMaster]
    set masters([$master getName]) $master
  }
  set inst_names [lsort $inst_names]

  # Write masters and their signal pins
  set master_names [lsort [array names masters]]
  foreach name $master_names {
    set master $masters($name)
    lappend lines "master $name [master_class $master] [$master getWidth] [$master getHeight]"
  }
  foreach name $master_names {
    set pins {}
    set boundary [$masters($name) getPlacementBoundary]
    foreach mterm [$masters($name) getMTerms] {
      set sig_type [$mterm getSigType]
      if {[is_supply $sig_type]} {
        continue
      }
      set use [expr {$sig_type eq "CLOCK" ? "clock" : "signal"}]

      # Centre the pin on the box of all its shapes, from the master's lower-left corner
      set xs {}
      set ys {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend xs [$shape xMin] [$shape xMax]
          lappend ys [$shape yMin] [$shape yMax]
        }
      }
      set centre {- -}
      if {[llength $xs] > 0} {
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$boundary xMin]}] \
          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$boundary yMin]}]]
      }
      lappend pins [list [$mterm getName] [lowercase_direction [$mterm getIoType]] $use {*}$centre]
    }
    lappend lines {*}[sorted_records "mterm $name" $pins]
  }

  # Write signal nets
  set net_lines {}
  foreach net [$block getNets] {
    if {[is_supply [$net getSigType]]} {
      continue
    }
    lappend net_lines [list [$net getName] [flag_field [list [$net isDoNotTouch] dont_touch [$net isSpecial] special]]]
  }
  lappend lines {*}[sorted_records net $net_lines]

  # Write ports with pin-shape centres. Supply ports are left out, as supply nets are.
  set port_lines {}
  foreach bterm [$block getBTerms] {
    if {[is_supply [$bterm getSigType]]} {
      continue
    }
    set x -1
    set y -1
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED} && [llength [$bpin getBoxes]] > 0} {
        set placed 1
      }
    }
    if {$placed} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set net [$bterm getNet]
    set net_name [expr {[is_null $net] ? "-" : [$net getName]}]
    lappend port_lines [list [$bterm getName] [lowercase_direction [$bterm getIoType]] $x $y $net_name]
  }
  lappend lines {*}[sorted_records port $port_lines]

  # Write instances
  foreach name $inst_names {
    set inst $insts($name)
    set master [$inst getMaster]
    set box [$inst getBBox]
    set flags [flag_field [list [$inst isDoNotTouch] dont_touch [$master isBlock] macro [$inst isFixed] fixed]]
    lappend lines "inst $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
      [$inst getOrient] [placement_status $inst] $flags"
  }

  # Write halos and placement blockages
  foreach name $inst_names {
    set halo [$insts($name) getHalo]
    if {![is_null $halo]} {
      lappend lines "halo $name [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
    }
  }
  set blockage_lines {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0 ? "soft" : "hard"}]
    lappend blockage_lines "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
  }
  lappend lines {*}[lsort $blockage_lines]

  # Write connections of signal pins
  foreach name $inst_names {
    set pins {}
    foreach iterm [$insts($name) getITerms] {
      set net [$iterm getNet]
      if {[is_null $net]} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[is_supply [$mterm getSigType]]} {
        continue
      }
      lappend pins [list [$mterm getName] [$net getName]]
    }
    lappend lines {*}[sorted_records "conn $name" $pins]
  }

  write_lines $file $lines
  progress "design view $file: [llength $inst_names] instances, [llength $net_lines] nets,\
    [llength $port_lines] ports"
  return $file
}

# Engine program

proc clutha::version {} {
  variable version
  return $version
}

proc clutha::engine_program {} {
  if {[info exists ::env(CLUTHA_BIN)] && $::env(CLUTHA_BIN) ne ""} {
    set program $::env(CLUTHA_BIN)
    if {![file executable $program]} {
      fail "engine $program (CLUTHA_BIN) is not an executable file"
    }
  } else {
    set program [auto_execok clutha]
    if {$program eq ""} {
      fail "engine not found: set CLUTHA_BIN or put clutha on PATH"
    }
    set program [lindex $program 0]
  }
  check_engine_version $program
  return $program
}

# Refuse an engine of another major version, because the exchange formats may differ
proc clutha::check_engine_version {program} {
  variable version
  if {[catch {exec -ignorestderr -- $program --version 2>@1} output]} {
    set output [lindex [split [string trim $output] "\n"] 0]
    fail "engine $program does not report its version ('$output'); this Tcl layer needs clutha $version"
  }
  set output [string trim $output]
  if {![regexp {^clutha ([0-9]+)\.[0-9]+$} $output -> major]} {
    fail "engine $program reports '$output', not 'clutha MAJOR.MINOR'; this Tcl layer needs clutha $version"
  }
  if {$major != [lindex [split $version .] 0]} {
    fail "engine $program is $output, but this Tcl layer is $version; use an engine of the same major version"
  }
}

# Run the engine and return its exit status and output
proc clutha::run_engine {arguments} {
  set program [engine_program]
  progress "running [file tail $program] [join $arguments { }]"
  set status 0
  if {[catch {exec -ignorestderr -- $program {*}$arguments 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      fail "cannot run $program: $output"
    }
  }
  # Drop the line that exec appends for a non-zero exit status
  set lines [lsearch -all -inline -not -exact [split [string trimright $output] "\n"] \
    "child process exited abnormally"]
  foreach line $lines {
    if {$line ne ""} {
      puts "  $line"
    }
  }
  return [list $status [join $lines "\n"]]
}

proc clutha::design_fingerprint {design_file} {
  lassign [run_engine [list fingerprint --design $design_file]] status output
  if {$status != 0} {
    fail "fingerprint of $design_file failed with exit status $status"
  }
  set fingerprint [string tolower [string trim $output]]
  if {![regexp {^[0-9a-f]{16}$} $fingerprint]} {
    fail "engine printed no fingerprint for $design_file: '$output'"
  }
  return $fingerprint
}

# Change list

proc clutha::parse_changes {file} {
  set changes {}
  set fingerprint ""
  set step ""
  set arity {
    fingerprint 1 step 1 add_net 1 add_inst 5 remove_inst 1
    disconnect 2 connect 3 connect_port 2 remove_net 1
  }
  foreach record [read_records $file "clutha-changes 1"] {
    lassign $record line fields
    set keyword [lindex $fields 0]
    set values [lrange $fields 1 end]
    if {![dict exists $arity $keyword]} {
      fail "$file:$line: unknown record '$keyword'"
    }
    if {[llength $values] != [dict get $arity $keyword]} {
      fail "$file:$line: $keyword takes [dict get $arity $keyword] fields, found [llength $values]"
    }
    switch -- $keyword {
      fingerprint {
        if {$fingerprint ne ""} {
          fail "$file:$line: second fingerprint record"
        }
        set fingerprint [string tolower [lindex $values 0]]
        if {![regexp {^[0-9a-f]{16}$} $fingerprint]} {
          fail "$file:$line: fingerprint must be 16 hex digits"
        }
      }
      step {
        if {$step ne ""} {
          fail "$file:$line: second step record"
        }
        set step [lindex $values 0]
        if {$step ni {stitch reorder holdfix}} {
          fail "$file:$line: unknown step '$step'"
        }
      }
      add_inst {
        lassign $values name master x y orient
        if {![string is entier -strict $x] || ![string is entier -strict $y]} {
          fail "$file:$line: add_inst position must be integers in database units"
        }
        lappend changes [list $line $keyword {*}$values]
      }
      default {
        lappend changes [list $line $keyword {*}$values]
      }
    }
  }
  if {$fingerprint eq ""} {
    fail "$file: no fingerprint record"
  }
  if {$step eq ""} {
    fail "$file: no step record"
  }
  return [list $fingerprint $step $changes]
}

# Check every change against the state that the earlier changes leave. The result is
# empty, or "LINE: record: reason" for the first change that fails.
proc clutha::check_changes {block changes} {
  variable protected [dict create]
  set db [ord::get_db]
  set core [$block getCoreArea]
  variable orients
  array set inst_state {}
  array set net_state {}
  array set pin_state {}
  array set port_state {}
  array set net_terms {}

  foreach change $changes {
    set line [lindex $change 0]
    set keyword [lindex $change 1]
    set values [lrange $change 2 end]
    set reason ""
    switch -- $keyword {
      add_net {
        set net [lindex $values 0]
        if {![string match clutha_* $net]} {
          set reason "new net $net lacks the clutha_ prefix"
        } elseif {[state_net_exists $block net_state $net]} {
          set reason "net $net already exists"
        } else {
          set net_state($net) new
          set net_terms($net) 0
        }
      }
      add_inst {
        lassign $values name master_name x y orient
        set master [$db findMaster $master_name]
        if {![string match clutha_* $name]} {
          set reason "new instance $name lacks the clutha_ prefix"
        } elseif {[state_inst_exists $block inst_state $name]} {
          set reason "instance $name already exists"
        } elseif {[is_null $master]} {
          set reason "master $master_name does not exist"
        } elseif {![$master isCore]} {
          set reason "master $master_name is not a standard cell"
        } elseif {$orient ni $orients} {
          set reason "unknown orientation $orient"
        } elseif {$x < [$core xMin] || $y < [$core yMin]
                  || $x + [$master getWidth] > [$core xMax] || $y + [$master getHeight] > [$core yMax]} {
          set reason "position ($x, $y) puts $name outside the core"
        } else {
          set inst_state($name) [list new $master_name]
        }
      }
      remove_inst {
        set name [lindex $values 0]
        set reason [state_check_inst $block inst_state $name]
        if {$reason eq ""} {
          set master [state_inst_master $block inst_state $name]
          foreach mterm [$master getMTerms] {
            if {[is_supply [$mterm getSigType]]} {
              continue
            }
            set pin [$mterm getName]
            if {[state_pin_net $block pin_state $name $pin] ne ""} {
              set reason "pin $name/$pin is still connected"
              break
            }
          }
        }
        if {$reason eq ""} {
          set inst_state($name) removed
        }
      }
      disconnect {
        lassign $values name pin
        set reason [state_check_pin $block inst_state $name $pin]
        if {$reason eq ""} {
          set net [state_pin_net $block pin_state $name $pin]
          if {$net eq ""} {
            set reason "pin $name/$pin is not connected"
          } elseif {[state_net_protected $block $net] ne ""} {
            set reason [state_net_protected $block $net]
          } else {
            state_count_terms $block net_terms $net
            incr net_terms($net) -1
            set pin_state($name/$pin) ""
          }
        }
      }
      connect {
        lassign $values name pin net
        set reason [state_check_pin $block inst_state $name $pin]
        if {$reason eq ""} {
          if {[state_pin_net $block pin_state $name $pin] ne ""} {
            set reason "pin $name/$pin is already connected to\
              [state_pin_net $block pin_state $name $pin]"
          } elseif {[set reason [state_net_refusal $block net_state $net]] eq ""} {
            state_count_terms $block net_terms $net
            incr net_terms($net)
            set pin_state($name/$pin) $net
          }
        }
      }
      connect_port {
        lassign $values port net
        set bterm [$block findBTerm $port]
        if {[is_null $bterm]} {
          set reason "port $port does not exist"
        } elseif {[set reason [state_net_refusal $block net_state $net]] eq ""} {
          if {[info exists port_state($port)]} {
            set old $port_state($port)
          } else {
            set old_net [$bterm getNet]
            set old [expr {[is_null $old_net] ? "" : [$old_net getName]}]
          }
          if {$old eq $net} {
            set reason "port $port is already on net $net"
          } elseif {$old ne "" && [state_net_protected $block $old] ne ""} {
            set reason [state_net_protected $block $old]
          } else {
            if {$old ne ""} {
              state_count_terms $block net_terms $old
              incr net_terms($old) -1
            }
            state_count_terms $block net_terms $net
            incr net_terms($net)
            set port_state($port) $net
          }
        }
      }
      remove_net {
        set net [lindex $values 0]
        if {![state_net_exists $block net_state $net]} {
          set reason "net $net does not exist"
        } elseif {[state_net_supply $block $net]} {
          set reason "net $net is a supply net"
        } elseif {[state_net_protected $block $net] ne ""} {
          set reason [state_net_protected $block $net]
        } else {
          state_count_terms $block net_terms $net
          if {$net_terms($net) != 0} {
            set reason "net $net still has $net_terms($net) pins or ports"
          } else {
            set net_state($net) removed
          }
        }
      }
    }
    if {$reason ne ""} {
      return "$line: $keyword [join $values { }]: $reason"
    }
  }
  return ""
}

proc clutha::state_inst_exists {block state_var name} {
  upvar 1 $state_var state
  if {[info exists state($name)]} {
    return [expr {$state($name) ne "removed"}]
  }
  return [expr {![is_null [$block findInst $name]]}]
}

proc clutha::state_inst_master {block state_var name} {
  upvar 1 $state_var state
  if {[info exists state($name)]} {
    return [[ord::get_db] findMaster [lindex $state($name) 1]]
  }
  return [[$block findInst $name] getMaster]
}

proc clutha::state_check_inst {block state_var name} {
  upvar 1 $state_var state
  if {![state_inst_exists $block state $name]} {
    return "instance $name does not exist"
  }
  if {![info exists state($name)] && [[$block findInst $name] isDoNotTouch]} {
    return "instance $name is dont-touch"
  }
  return ""
}

proc clutha::state_check_pin {block state_var name pin} {
  upvar 1 $state_var state
  set reason [state_check_inst $block state $name]
  if {$reason ne ""} {
    return $reason
  }
  set master [state_inst_master $block state $name]
  set mterm [$master findMTerm $pin]
  if {[is_null $mterm]} {
    return "master [$master getName] has no pin $pin"
  }
  if {[is_supply [$mterm getSigType]]} {
    return "pin $name/$pin is a supply pin"
  }
  return ""
}

proc clutha::state_pin_net {block pin_var name pin} {
  upvar 1 $pin_var pin_state
  if {[info exists pin_state($name/$pin)]} {
    return $pin_state($name/$pin)
  }
  set inst [$block findInst $name]
  if {[is_null $inst]} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  if {[is_null $iterm]} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {[is_null $net] ? "" : [$net getName]}]
}

proc clutha::state_net_exists {block state_var net} {
  upvar 1 $state_var state
  if {[info exists state($net)]} {
    return [expr {$state($net) ne "removed"}]
  }
  return [expr {![is_null [$block findNet $net]]}]
}

# Why a new connection to a net is refused, or "" when it may be made
proc clutha::state_net_refusal {block state_var net} {
  upvar 1 $state_var state
  if {![state_net_exists $block state $net]} {
    return "net $net does not exist"
  }
  if {[state_net_supply $block $net]} {
    return "net $net is a supply net"
  }
  return [state_net_protected $block $net]
}

proc clutha::state_net_supply {block net} {
  set db_net [$block findNet $net]
  return [expr {![is_null $db_net] && [is_supply [$db_net getSigType]]}]
}

# Reason why a net must not change: it is dont-touch or a dont-touch instance drives it
proc clutha::state_net_protected {block net} {
  variable protected
  if {[dict exists $protected $net]} {
    return [dict get $protected $net]
  }
  set reason ""
  set db_net [$block findNet $net]
  if {![is_null $db_net] && [$db_net isDoNotTouch]} {
    set reason "net $net is dont-touch"
  } elseif {![is_null $db_net]} {
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && [$iterm isOutputSignal]} {
        set reason "net $net is driven by dont-touch instance [$inst getName]"
        break
      }
    }
  }
  dict set protected $net $reason
  return $reason
}

proc clutha::state_count_terms {block terms_var net} {
  upvar 1 $terms_var terms
  if {![info exists terms($net)]} {
    set db_net [$block findNet $net]
    set terms($net) [expr {[is_null $db_net] ? 0
      : [llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  }
}

# Apply checked changes. Every edit is journalled so that a failure can be rolled back.
proc clutha::apply_checked {block changes journal_var} {
  upvar 1 $journal_var journal
  set db [ord::get_db]
  foreach change $changes {
    set line [lindex $change 0]
    set keyword [lindex $change 1]
    set values [lrange $change 2 end]
    switch -- $keyword {
      add_net {
        set net [odb::dbNet_create $block [lindex $values 0]]
        if {[is_null $net]} {
          error "$line: cannot create net [lindex $values 0]"
        }
        lappend journal [list add_net [lindex $values 0]]
      }
      add_inst {
        lassign $values name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        if {[is_null $inst]} {
          error "$line: cannot create instance $name"
        }
        lappend journal [list add_inst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      remove_inst {
        set inst [$block findInst [lindex $values 0]]
        set supplies {}
        foreach iterm [$inst getITerms] {
          if {![is_null [$iterm getNet]]} {
            lappend supplies [[$iterm getMTerm] getName] [[$iterm getNet] getName]
          }
        }
        set saved [list remove_inst [$inst getName] [[$inst getMaster] getName] \
          [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] $supplies]
        odb::dbInst_destroy $inst
        lappend journal $saved
      }
      disconnect {
        lassign $values name pin
        set iterm [[$block findInst $name] findITerm $pin]
        set old [[$iterm getNet] getName]
        $iterm disconnect
        lappend journal [list disconnect $name $pin $old]
      }
      connect {
        lassign $values name pin net_name
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm connect [$block findNet $net_name]
        lappend journal [list connect $name $pin]
      }
      connect_port {
        lassign $values port net_name
        set bterm [$block findBTerm $port]
        set old_net [$bterm getNet]
        set old [expr {[is_null $old_net] ? "" : [$old_net getName]}]
        if {$old ne ""} {
          $bterm disconnect
        }
        $bterm connect [$block findNet $net_name]
        lappend journal [list connect_port $port $old]
      }
      remove_net {
        set net [$block findNet [lindex $values 0]]
        odb::dbNet_destroy $net
        lappend journal [list remove_net [lindex $values 0]]
      }
    }
  }
}

proc clutha::roll_back {block journal} {
  set db [ord::get_db]
  foreach entry [lreverse $journal] {
    set values [lrange $entry 1 end]
    switch -- [lindex $entry 0] {
      add_net {
        odb::dbNet_destroy [$block findNet [lindex $values 0]]
      }
      add_inst {
        odb::dbInst_destroy [$block findInst [lindex $values 0]]
      }
      remove_inst {
        lassign $values name master orient location status supplies
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        foreach {pin net} $supplies {
          [$inst findITerm $pin] connect [$block findNet $net]
        }
      }
      disconnect {
        lassign $values name pin net
        [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
      }
      connect {
        lassign $values name pin
        [[$block findInst $name] findITerm $pin] disconnect
      }
      connect_port {
        lassign $values port old
        set bterm [$block findBTerm $port]
        $bterm disconnect
        if {$old ne ""} {
          $bterm connect [$block findNet $old]
        }
      }
      remove_net {
        odb::dbNet_create $block [lindex $values 0]
      }
    }
  }
}

# Legalise new instances with every other instance locked
proc clutha::legalise_new {block new_names} {
  set saved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED}} {
      lappend saved $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    error "legalisation failed: $message"
  }
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {![$inst isPlaced]} {
      error "legalisation left $name unplaced"
    }
  }
}

proc clutha::apply_changes {file} {
  set block [current_block]
  progress "checking change list $file"
  lassign [parse_changes $file] fingerprint step changes

  # Compare fingerprints
  set work [file join [file dirname [file normalize $file]] .clutha_apply_[pid]]
  file mkdir $work
  set view [file join $work design.txt]
  if {[catch {
    export_design $view
    set present [design_fingerprint $view]
  } message]} {
    file delete -force $work
    return -code error $message
  }
  file delete -force $work
  if {$present ne $fingerprint} {
    fail "$file: fingerprint $fingerprint does not match the database ($present); nothing changed"
  }
  progress "fingerprint $present matches, step $step, [llength $changes] changes"

  # Check every change before the first edit
  set problem [check_changes $block $changes]
  if {$problem ne ""} {
    puts "clutha: $file:$problem"
    fail "$file:$problem; nothing changed"
  }

  # Apply and legalise
  set journal {}
  set new_names [dict create]
  foreach change $changes {
    if {[lindex $change 1] eq "add_inst"} {
      dict set new_names [lindex $change 2] 1
    }
  }
  if {[catch {
    apply_checked $block $changes journal
    if {[dict size $new_names] > 0} {
      progress "legalising [dict size $new_names] new instances with every other instance locked"
      legalise_new $block $new_names
    }
  } message]} {
    roll_back $block $journal
    fail "$file: $message; every edit was rolled back"
  }

  # Connect supplies of new instances
  if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
  } elseif {[dict size $new_names] > 0} {
    puts "clutha: warning: no global connection rules, new instances have no supply pins connected"
  }

  set counts [dict create]
  foreach change $changes {
    dict incr counts [lindex $change 1]
  }
  set summary {}
  dict for {keyword count} $counts {
    lappend summary "$count $keyword"
  }
  if {[llength $summary] == 0} {
    set summary [list "no changes"]
  }
  progress "applied $step change list: [join $summary {, }]"
  return [llength $changes]
}

# SCANDEF links

proc clutha::read_scandef_links {file} {
  if {![file readable $file]} {
    fail "$file: cannot read"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all {#[^\n]*} $text " " text
  set text [string map {( " ( " ) " ) " ; " ; "} $text]
  set tokens [regexp -all -inline {\S+} $text]
  set start [lsearch -exact $tokens SCANCHAINS]
  if {$start < 0} {
    fail "$file: no SCANCHAINS section"
  }

  # Walk the chains
  set links {}
  set count 0
  set i [expr {$start + 1}]
  while {[lindex $tokens $i] ne ";" && $i < [llength $tokens]} {
    incr i
  }
  incr i
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "END"} {
      break
    }
    if {$token ne "-"} {
      fail "$file: unexpected '$token' in SCANCHAINS"
    }
    set chain [lindex $tokens [incr i]]
    incr i
    set chain_start {}
    set chain_stop {}
    set elements {}
    set common_in ""
    set common_out ""
    while {[lindex $tokens $i] ne ";"} {
      if {$i >= [llength $tokens]} {
        fail "$file: chain $chain has no closing ';'"
      }
      if {[lindex $tokens $i] ne "+"} {
        fail "$file: chain $chain: unexpected '[lindex $tokens $i]'"
      }
      set keyword [lindex $tokens [incr i]]
      incr i
      switch -- $keyword {
        START - STOP {
          # DEF lets an instance end omit its pin, which the engine never does
          set end [lrange $tokens $i [expr {$i + 1}]]
          incr i 2
          if {[lindex $end 1] in {+ ; ( )}} {
            fail "$file: chain $chain: $keyword [lindex $end 0] needs a pin"
          }
          if {$keyword eq "START"} {
            set chain_start $end
          } else {
            set chain_stop $end
          }
        }
        PARTITION {
          incr i
          if {[lindex $tokens $i] eq "MAXBITS"} {
            incr i 2
          }
        }
        COMMONSCANPINS {
          while {[lindex $tokens $i] eq "("} {
            lassign [lrange $tokens $i [expr {$i + 3}]] open direction pin close
            if {$direction eq "IN"} {
              set common_in $pin
            } else {
              set common_out $pin
            }
            incr i 4
          }
        }
        ORDERED {
          while {[lindex $tokens $i] eq "("} {
            set inst [lindex $tokens [incr i]]
            incr i
            set in $common_in
            set out $common_out
            while {[lindex $tokens $i] eq "("} {
              lassign [lrange $tokens $i [expr {$i + 3}]] open direction pin close
              if {$close ne ")"} {
                fail "$file: chain $chain: bad pin group at $inst"
              }
              if {$direction eq "IN"} {
                set in $pin
              } elseif {$direction eq "OUT"} {
                set out $pin
              } else {
                fail "$file: chain $chain: unknown pin direction $direction at $inst"
              }
              incr i 4
            }
            if {[lindex $tokens $i] ne ")"} {
              fail "$file: chain $chain: missing ')' after $inst"
            }
            incr i
            if {$in eq "" || $out eq ""} {
              fail "$file: chain $chain: $inst has no IN or OUT pin"
            }
            lappend elements [list $inst $in $out]
          }
        }
        default {
          fail "$file: chain $chain: unsupported keyword $keyword"
        }
      }
    }
    incr i
    if {$chain_start eq "" || $chain_stop eq ""} {
      fail "$file: chain $chain lacks START or STOP"
    }
    if {[llength $elements] == 0} {
      fail "$file: chain $chain has no ORDERED elements"
    }

    # Link each driver to its receiver
    set from $chain_start
    foreach element $elements {
      lassign $element inst in out
      lappend links [list {*}$from $inst $in]
      set from [list $inst $out]
    }
    lappend links [list {*}$from {*}$chain_stop]
    incr count
  }
  if {$count == 0} {
    fail "$file: SCANCHAINS holds no chain"
  }
  return $links
}

# Timing view

# Read only the test clock port, since the engine checks the rest of the setup
proc clutha::setup_test_clock {file} {
  if {![file readable $file]} {
    fail "$file: cannot read"
  }
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "test_clock" && [llength $fields] == 2} {
      return [lindex $fields 1]
    }
  }
  fail "$file: no test_clock record"
}

proc clutha::openroad_program {} {
  if {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne ""} {
    return $::env(OPENROAD_EXE)
  }
  set program [auto_execok openroad]
  if {$program eq ""} {
    fail "openroad not found on PATH (or set OPENROAD_EXE)"
  }
  return [lindex $program 0]
}

# The flow's own wire RC script comes first: ORFS estimates with LAYER_PARASITICS_FILE when a block sets it, and the
# corner processes must see the same wires as the flow's repair
proc clutha::default_rc_script {} {
  foreach name {LAYER_PARASITICS_FILE SET_RC_TCL} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
  }
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)/setRC.tcl
  }
  if {[info exists ::env(FLOW_HOME)]} {
    return $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  }
  fail "no wire RC script: give -rc_script or set LAYER_PARASITICS_FILE or SET_RC_TCL"
}

proc clutha::export_timing {file args} {
  sta::parse_key_args "clutha::export_timing" args \
    keys {-sdc -corners -fast_libs -slow_libs -spef -setup -test_clock -rc_script} flags {}
  if {[llength $args] > 0} {
    fail "export_timing: unknown arguments $args"
  }
  return [export_timing_view $file [array get keys] {}]
}

proc clutha::export_links {file args} {
  sta::parse_key_args "clutha::export_links" args \
    keys {-sdc -scandef -corners -fast_libs -slow_libs -spef -setup -test_clock -rc_script} flags {}
  if {[llength $args] > 0} {
    fail "export_links: unknown arguments $args"
  }
  if {![info exists keys(-scandef)]} {
    fail "export_links: -scandef is required"
  }
  set links [read_scandef_links $keys(-scandef)]
  check_links [current_block] $keys(-scandef) $links
  progress "[llength $links] chain links in $keys(-scandef)"
  return [export_timing_view $file [array get keys] $links]
}

proc clutha::check_links {block file links} {
  foreach link $links {
    foreach {inst pin} $link {
      if {$inst eq "PIN"} {
        if {[is_null [$block findBTerm $pin]]} {
          fail "$file: port $pin does not exist"
        }
      } else {
        set db_inst [$block findInst $inst]
        if {[is_null $db_inst]} {
          fail "$file: instance $inst does not exist"
        }
        if {[is_null [$db_inst findITerm $pin]]} {
          fail "$file: instance $inst has no pin $pin"
        }
      }
    }
  }
}

# SDC, corners, Liberty files, parasitics and wire RC script of an export
proc clutha::corner_inputs {what options} {
  if {![dict exists $options -sdc]} {
    fail "$what: -sdc is required"
  }
  set sdc [file normalize [dict get $options -sdc]]
  if {![file readable $sdc]} {
    fail "$what: cannot read $sdc"
  }
  set corners {fast slow}
  if {[dict exists $options -corners]} {
    set corners [dict get $options -corners]
  }
  if {[llength $corners] == 0 || [llength [lsort -unique $corners]] != [llength $corners]} {
    fail "$what: -corners must name distinct corners"
  }
  set spef [dict create]
  if {[dict exists $options -spef]} {
    set spef [dict get $options -spef]
  }
  set libs [dict create]
  foreach corner $corners {
    if {$corner ni {fast slow}} {
      fail "$what: corner $corner is neither fast nor slow"
    }
    set variable [string toupper $corner]_LIB_FILES
    if {[dict exists $options -${corner}_libs]} {
      dict set libs $corner [dict get $options -${corner}_libs]
    } elseif {[info exists ::env($variable)]} {
      dict set libs $corner $::env($variable)
    } else {
      fail "$what: no Liberty files for corner $corner (-${corner}_libs or $variable)"
    }
    if {[llength [dict get $libs $corner]] == 0} {
      fail "$what: no Liberty files for corner $corner"
    }
    foreach lib [dict get $libs $corner] {
      if {![file readable $lib]} {
        fail "$what: cannot read Liberty file $lib"
      }
    }
    if {[dict exists $spef $corner] && ![file readable [dict get $spef $corner]]} {
      fail "$what: cannot read SPEF [dict get $spef $corner]"
    }
  }
  set rc_script [expr {[dict exists $options -rc_script] ? [dict get $options -rc_script] : [default_rc_script]}]
  if {![file readable $rc_script]} {
    fail "$what: cannot read wire RC script $rc_script"
  }
  return [list $sdc $corners $libs $spef [file normalize $rc_script]]
}

# Work folder of an export, with the database saved for the corner processes
proc clutha::corner_work {file} {
  set work [file normalize $file].work
  file delete -force $work
  file mkdir $work
  set odb [file join $work design.odb]
  progress "writing $odb"
  write_db $odb
  return $work
}

# Runs ENTRY with each corner's request in an openroad process of its own, since with several corners loaded a fast
# view would get slow delays
proc clutha::run_corners {what work entry requests} {
  variable script_file
  set program [openroad_program]
  variable running 0
  variable failed_corners {}
  dict for {corner request} $requests {
    set script [file join $work $corner.tcl]
    set channel [open $script w]
    puts $channel "source [list $script_file]"
    puts $channel "if {\[catch {clutha::$entry [list $request]} message\]} {"
    puts $channel "  puts stderr \"clutha: corner $corner: \$message\""
    puts $channel "  exit 1"
    puts $channel "}"
    close $channel
    set log [file join $work $corner.log]
    progress "$what: corner $corner in a separate openroad process (log $log)"
    set channel [open [list | $program -no_init -no_splash -threads 1 -exit $script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list clutha::copy_output $channel [open $log w] $corner]
    incr running
  }

  # Wait for every corner while copying its output to its log
  while {$running > 0} {
    vwait clutha::running
  }
  if {[llength $failed_corners] > 0} {
    foreach corner $failed_corners {
      set channel [open [file join $work $corner.log] r]
      set lines [split [string trimright [read $channel]] "\n"]
      close $channel
      foreach line [lrange $lines end-9 end] {
        puts "  $corner: $line"
      }
    }
    fail "$what failed at corner [join $failed_corners { and }]; see $work"
  }
}

proc clutha::export_timing_view {file options links} {
  current_block
  lassign [corner_inputs "timing export" $options] sdc corners libs spef rc_script
  set test_clock ""
  if {[dict exists $options -test_clock]} {
    set test_clock [dict get $options -test_clock]
  } elseif {[dict exists $options -setup]} {
    set test_clock [setup_test_clock [dict get $options -setup]]
  }

  # Save the database for the corner processes
  set work [corner_work $file]
  set odb [file join $work design.odb]
  if {[llength $links] > 0} {
    set channel [open [file join $work links.txt] w]
    foreach link $links {
      puts $channel [join $link " "]
    }
    close $channel
  }

  # Run one openroad process per corner
  set requests {}
  foreach corner $corners {
    dict set requests $corner [dict create corner $corner libs [dict get $libs $corner] odb $odb sdc $sdc \
      rc_script $rc_script test_clock $test_clock \
      out [file join $work $corner.txt] \
      links [expr {[llength $links] > 0 ? [file join $work links.txt] : ""}] \
      spef [expr {[dict exists $spef $corner] ? [file normalize [dict get $spef $corner]] : ""}]]
  }
  run_corners "timing export" $work timing_corner $requests
  merge_corners $file $corners $work
  file delete -force $work
  return $file
}

# Merges the corner files CORNER.txt in WORK into one timing view
proc clutha::merge_corners {file corners work} {
  set header [list "clutha-timing 1"]
  set body {}
  set clock_line ""
  set tree {}
  foreach corner $corners {
    lappend header "corner $corner $corner"
    set records [read_records [file join $work $corner.txt] "clutha-corner 1"]
    set corner_tree {}
    foreach record $records {
      set fields [lindex $record 1]
      switch -- [lindex $fields 0] {
        clock {
          if {$clock_line eq ""} {
            set clock_line [join $fields " "]
          } elseif {$clock_line ne [join $fields " "]} {
            fail "timing export: the test clock differs between corners"
          }
        }
        tnode {
          lappend corner_tree [join $fields " "]
        }
        default {
          lappend body [join $fields " "]
        }
      }
    }
    if {$tree eq ""} {
      set tree $corner_tree
    } elseif {[lsort $tree] ne [lsort $corner_tree]} {
      fail "timing export: the clock tree differs between corners"
    }
  }
  set liberty_lines [lsearch -all -inline -glob $body "liberty *"]
  set other_lines [lsearch -all -inline -not -glob $body "liberty *"]
  write_lines $file [concat $header $liberty_lines [list $clock_line] $tree $other_lines]
  progress "timing view $file: [llength $corners] corners, [llength $tree] tree pins,\
    [llength [lsearch -all -glob $other_lines {element *}]] element records,\
    [llength [lsearch -all -glob $other_lines {link *}]] link records"
}

# Functional slack at every register's outputs, one corner a process
proc clutha::export_slack {file args} {
  sta::parse_key_args "clutha::export_slack" args \
    keys {-sdc -corners -fast_libs -slow_libs -spef -rc_script} flags {-tree_built}
  if {[llength $args] > 0} {
    fail "export_slack: unknown arguments $args"
  }
  current_block
  lassign [corner_inputs "slack export" [array get keys]] sdc corners libs spef rc_script
  set work [corner_work $file]
  set requests {}
  foreach corner $corners {
    dict set requests $corner [dict create corner $corner libs [dict get $libs $corner] \
      odb [file join $work design.odb] sdc $sdc rc_script $rc_script tree_built [info exists flags(-tree_built)] \
      out [file join $work $corner.txt] \
      spef [expr {[dict exists $spef $corner] ? [file normalize [dict get $spef $corner]] : ""}]]
  }
  run_corners "slack export" $work slack_corner $requests

  # Merge the corners, worst slacks first
  set corner_lines {}
  set slack_lines {}
  foreach corner $corners {
    foreach record [read_records [file join $work $corner.txt] "clutha-slack 1"] {
      set fields [lindex $record 1]
      switch -- [lindex $fields 0] {
        corner { lappend corner_lines [join $fields " "] }
        slack { lappend slack_lines [join $fields " "] }
        default { fail "slack export: unexpected record '[join $fields " "]' from corner $corner" }
      }
    }
  }
  if {[llength $corner_lines] != [llength $corners]} {
    fail "slack export: [llength $corner_lines] worst slacks for [llength $corners] corners"
  }
  write_lines $file [concat [list "clutha-slack 1"] $corner_lines $slack_lines]
  file delete -force $work
  progress "slack view $file: [llength $corners] corners, [llength $slack_lines] register records"
  return $file
}

# Loads one corner's Liberty files, the database and the SDC into this process, with the sign-off derates and
# parasitics from the SPEF or from placement
proc clutha::load_corner {request tree_built propagated} {
  variable early_derate
  variable late_derate
  foreach lib [dict get $request libs] {
    read_liberty $lib
  }
  read_db [dict get $request odb]

  # Load derates and parasitics before the SDC, as sign-off does. An SDC that counts port budgets from the mean clock
  # arrival picks its reference register while it is read, and without wires it can pick one far from the mean, which
  # shifts the slack of every link from or to a port
  set_timing_derate -early $early_derate
  set_timing_derate -late $late_derate
  source [dict get $request rc_script]
  load_parasitics $request

  # Give the SDC sign-off's variables where the request carries them
  set signoff_order [dict exists $request signoff_variables]
  if {$signoff_order} {
    dict for {name value} [dict get $request signoff_variables] {
      set ::$name $value
      set ::env($name) $value
    }
  }

  # Read the SDC
  set ::clock_tree_built $tree_built
  read_sdc [dict get $request sdc]
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  set_timing_derate -early $early_derate
  set_timing_derate -late $late_derate
  sta::set_crpr_enabled 1
  if {$signoff_order} {
    sta::set_analysis_type_cmd on_chip_variation
  }

  # Load the parasitics again, because an estimate made before the SDC leaves out the port loads that the SDC sets.
  # Sign-off reads its SPEF a second time after the SDC too
  load_parasitics $request
  sta::find_timing
}

proc clutha::load_parasitics {request} {
  if {[dict get $request spef] ne ""} {
    read_spef [dict get $request spef]
  } else {
    estimate_parasitics -placement
  }
}

proc clutha::slack_corner {request} {
  set corner [dict get $request corner]
  load_corner $request [dict get $request tree_built] 0

  # Worst slack of the corner, in ns, then each register's worst output slack
  set worst [sta::worst_slack_cmd max]
  if {![string is double -strict $worst] || abs($worst) > 1e-3} {
    fail "slack export: no constrained setup path at corner $corner"
  }
  set lines [list "clutha-slack 1" "corner $corner worst [format %.4f [expr {$worst * 1e9}]]"]
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slack inf
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "inf" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack ne "inf"} {
      set slack [format %.4f $slack]
    }
    lappend lines "slack $corner [$inst getName] $slack"
  }
  set channel [open [dict get $request out] w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc clutha::copy_output {channel log corner} {
  variable running
  variable failed_corners
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend failed_corners $corner
  }
  close $log
  incr running -1
}

# Corner process

proc clutha::timing_corner {request} {
  set corner [dict get $request corner]

  # Read the SDC as after the clock tree, since timing is exported only then. Port budgets that count from the mean clock arrival need this, or scan-port links are timed from the ideal clock
  load_corner $request 1 1

  set lines [list "clutha-corner 1"]
  foreach lib [dict get $request libs] {
    lappend lines "liberty $corner [file normalize $lib]"
  }

  # Pick the test clock
  set clock [find_test_clock [dict get $request test_clock]]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend lines "clock [get_name $clock] $port [format %.4f [expr {[$clock period] * 1e9}]]"
  lappend lines "uncertainty $corner [clock_uncertainty [get_name $clock] [file rootname [dict get $request out]].sdc]"

  # Walk the tree and write arrivals
  set tree [clock_tree $clock $port]
  foreach node $tree {
    lassign $node label parent pin
    lappend lines "tnode $label $parent"
  }
  foreach node $tree {
    lassign $node label parent pin
    lappend lines "arrival $corner $label [pin_arrivals $pin $label]"
  }

  # Write scan elements and latches on the tree
  set scene [sta::cmd_scene]
  foreach node $tree {
    lassign $node label parent pin
    if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set record [element_timing $pin $scene]
    if {$record ne ""} {
      lappend lines "element $corner [lindex [split_label $label] 0] $record"
    }
  }

  # Write the wire model in ohm and fF per micron
  lappend lines "wire $corner [format %.6g [expr {[est::wire_signal_resistance $scene] * 1e-6}]]\
    [format %.6g [expr {[est::wire_signal_capacitance $scene] * 1e9}]]"

  # Write link slacks
  if {[dict get $request links] ne ""} {
    lappend lines {*}[link_slacks $corner [dict get $request links]]
  }

  set channel [open [dict get $request out] w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc clutha::find_test_clock {port} {
  set clocks [all_clocks]
  if {$port eq ""} {
    if {[llength $clocks] != 1} {
      fail "the SDC defines [llength $clocks] clocks; name the test clock port"
    }
    return [lindex $clocks 0]
  }
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return $clock
      }
    }
  }
  fail "no clock in the SDC has the source port $port"
}

# Setup and hold uncertainty of a clock, read back from the SDC that the timer writes of its own state.
# The timing view carries one pair per corner, so an uncertainty between the clock and itself or at a pin is refused.
proc clutha::clock_uncertainty {clock file} {
  # Collect every set_clock_uncertainty of the timer's own SDC
  write_sdc -no_timestamp -digits 6 $file
  set reader [interp create -safe]
  $reader eval {
    set found {}
    proc unknown {args} {}
    proc set_clock_uncertainty {args} {
      lappend ::found $args
    }
  }
  foreach kind {clocks pins ports} {
    $reader eval [list proc get_$kind {args} "list $kind \[lindex \$args end\]"]
  }
  if {[catch {$reader invokehidden source $file} message]} {
    interp delete $reader
    fail "cannot read back the SDC written to $file: $message"
  }
  set commands [$reader eval {set found}]
  interp delete $reader

  # Take the clock's own figures and refuse the forms that the view cannot carry
  set value(setup) 0.0
  set value(hold) 0.0
  foreach arguments $commands {
    set sides {}
    set ends {}
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -setup - -hold {
          lappend sides [string range $word 1 end]
        }
        -from - -rise_from - -fall_from - -to - -rise_to - -fall_to {
          lappend ends [lindex $arguments [incr i]]
        }
        default {
          lappend rest $word
        }
      }
    }
    if {[llength $sides] == 0} {
      set sides {setup hold}
    }
    set text "set_clock_uncertainty [join $arguments]"
    if {[llength $ends] > 0} {
      if {[llength [lsearch -all -exact -not $ends [list clocks $clock]]] == 0} {
        fail "the SDC sets an uncertainty from clock $clock to itself ($text), which the timing view cannot carry"
      }
      continue
    }
    if {[llength $rest] != 2 || ![string is double -strict [lindex $rest 0]]} {
      fail "cannot read '$text' in the SDC written to $file"
    }
    lassign $rest number object
    if {[llength $object] == 2 && [lindex $object 0] eq "clocks"} {
      set object [lindex $object 1]
    } elseif {[llength $object] != 1} {
      fail "the SDC sets a clock uncertainty on $object ($text), which the timing view cannot carry"
    }
    if {$object ne $clock} {
      continue
    }
    foreach side $sides {
      set value($side) [sta::time_ui_sta $number]
    }
  }
  return "[ns $value(setup)] [ns $value(hold)]"
}

# Database name of an STA pin: inst/pin or the port name
proc clutha::pin_label {pin} {
  if {[$pin is_top_level_port]} {
    return [[sta::sta_to_db_port [$pin port]] getName]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Split inst/pin at the last divider, or give PIN port
proc clutha::split_label {label} {
  set divider [string last / $label]
  if {$divider < 0} {
    return [list PIN $label]
  }
  return [list [string range $label 0 [expr {$divider - 1}]] [string range $label [expr {$divider + 1}] end]]
}

proc clutha::has_clock {pin clock} {
  foreach pin_clock [get_property $pin clocks] {
    if {$pin_clock eq $clock} {
      return 1
    }
  }
  return 0
}

# Returns {label parent pin} for each pin on the test clock's tree, root first
proc clutha::clock_tree {clock port} {
  set root [sta::get_port_pin_error "port" $port]
  set nodes [list [list $port - $root]]
  set queue [list [list $root $port]]
  array set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item driver parent
    if {[$driver is_top_level_port]} {
      set net [[$driver term] net]
    } else {
      set net [$driver net]
    }
    if {[is_null $net]} {
      continue
    }
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [$pin is_load] && ![$pin is_top_level_port]} {
        lappend loads $pin
      }
    }
    $iterator finish
    foreach pin $loads {
      set label [pin_label $pin]
      if {[info exists visited($label)] || ![has_clock $pin $clock]} {
        continue
      }
      set visited($label) 1
      lappend nodes [list $label $parent $pin]
      if {[get_property $pin is_register_clock]} {
        continue
      }

      # Follow each output that an arc from this pin still reaches under the case analysis. A mux input that the
      # constants disable can carry the test clock too, through another branch of the tree, and must not become the
      # parent of the mux's subtree.
      set pins [[$pin instance] pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {![$output is_driver] || ![arc_enabled $pin $output]} {
          continue
        }
        if {[has_clock $output $clock]} {
          lappend queue [list $output $label]
        } else {
          check_clock_source $output $clock
        }
      }
      $pins finish
    }
  }
  return $nodes
}

proc clutha::arc_enabled {from to} {
  foreach edge [get_timing_edges -from $from -to $to] {
    if {![$edge is_disabled_constraint] && [$edge sim_timing_sense] ne "none"} {
      return 1
    }
  }
  return 0
}

# A clock defined at a pin of the test clock's tree stops the test clock there, so the flops below would have no
# tree pins
proc clutha::check_clock_source {pin clock} {
  set label [pin_label $pin]
  foreach other [get_property $pin clocks] {
    foreach source [get_property $other sources] {
      if {[pin_label $source] eq $label} {
        fail "the SDC defines clock [get_name $other] at $label on the tree of the test clock [get_name $clock],\
          which stops the test clock there; define no clock on the test clock's tree in the SDC that the timing\
          export reads"
      }
    }
  }
}

proc clutha::pin_arrivals {pin label} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
      if {[is_null $path]} {
        fail "no $min_max $rf arrival at clock tree pin $label"
      }
      lappend values [ns [$path arrival]]
    }
  }
  return [join $values " "]
}

# clk_to_q_min clk_to_q_max setup hold of a scan flop or latch clocked at clock_pin,
# or an empty string for other sequential cells
proc clutha::element_timing {clock_pin scene} {
  variable early_derate
  variable late_derate
  set inst [$clock_pin instance]
  set cell [$inst liberty_cell]
  if {[is_null $cell]} {
    return ""
  }
  set clock_port [[$clock_pin liberty_port] name]

  # Find the scan data input and the scan output from the test cell, or D and Q of a latch
  set data_port ""
  set output_port ""
  set test_cell [$cell test_cell]
  if {![is_null $test_cell]} {
    set iterator [$test_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      switch -- [$port scan_signal_type] {
        input {set data_port [$port name]}
        output {set output_port [$port name]}
      }
    }
    $iterator finish
  } else {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Latch En to Q" && [[$arc_set from] name] eq $clock_port} {
        set output_port [[$arc_set to] name]
      }
    }
    if {$output_port ne ""} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "Latch D to Q" && [[$arc_set to] name] eq $output_port} {
          set data_port [[$arc_set from] name]
        }
      }
    }
  }
  if {$data_port eq "" || $output_port eq ""} {
    return ""
  }

  # Take delays and checks from the timing graph edges at the present load and slews
  set delays_enabled {}
  set delays_all {}
  set setup {}
  set hold {}
  foreach edge [concat {*}[get_timing_edges -of_objects [list $inst]]] {
    if {[$edge from_pin] ne $clock_pin} {
      continue
    }
    set to [[[$edge to_pin] liberty_port] name]
    set role [$edge role]
    foreach arc [$edge timing_arcs] {
      if {$to eq $output_port && $role in {{Reg Clk to Q} {Latch En to Q}}} {
        set pair [list [$edge arc_delay $arc $scene min] [$edge arc_delay $arc $scene max]]
        lappend delays_all $pair
        if {![$edge is_disabled_constant]} {
          lappend delays_enabled $pair
        }
      } elseif {$to eq $data_port && $role eq "setup"} {
        lappend setup [$edge arc_delay $arc $scene max]
      } elseif {$to eq $data_port && $role eq "hold"} {
        lappend hold [$edge arc_delay $arc $scene min]
      }
    }
  }
  set delays [expr {[llength $delays_enabled] > 0 ? $delays_enabled : $delays_all}]
  set label [pin_label $clock_pin]
  if {[llength $delays] == 0 || [llength $setup] == 0 || [llength $hold] == 0} {
    fail "no clock-to-output, setup or hold arc at $label"
  }

  # Derate the cell delays as the sign-off timer does; checks are not derated
  set minimum [tcl::mathfunc::min {*}[lmap pair $delays {lindex $pair 0}]]
  set maximum [tcl::mathfunc::max {*}[lmap pair $delays {lindex $pair 1}]]
  return "[ns [expr {$minimum * $early_derate}]] [ns [expr {$maximum * $late_derate}]]\
    [ns [tcl::mathfunc::max {*}$setup]] [ns [tcl::mathfunc::max {*}$hold]]"
}

proc clutha::link_pin {inst pin} {
  if {$inst eq "PIN"} {
    return [sta::get_port_pin_error "port" $pin]
  }
  set sta_pin [sta::find_pin $inst/$pin]
  if {[is_null $sta_pin]} {
    fail "pin $inst/$pin not found in the timer"
  }
  return $sta_pin
}

proc clutha::path_start_name {path_end} {
  set pin [get_property $path_end startpoint]
  if {[$pin is_top_level_port]} {
    return [list PIN [pin_label $pin]]
  }
  return [list [lindex [split_label [pin_label $pin]] 0]]
}

# Slack of each link: one search for the worst path at every receiving pin, then a
# -from search for the few links whose worst path starts elsewhere
proc clutha::link_slacks {corner links_file} {
  set channel [open $links_file r]
  set links [lmap line [split [string trim [read $channel]] "\n"] {regexp -all -inline {\S+} $line}]
  close $channel

  set to_pins {}
  array set seen {}
  foreach link $links {
    lassign $link from_inst from_pin to_inst to_pin
    set key "$to_inst $to_pin"
    if {![info exists seen($key)]} {
      set seen($key) 1
      lappend to_pins [link_pin $to_inst $to_pin]
    }
  }
  foreach min_max {min max} {
    set ends [find_timing_paths -to $to_pins -path_delay $min_max \
      -group_path_count [expr {[llength $to_pins] + 10}] -endpoint_path_count 1]
    foreach path_end $ends {
      set key [join [split_label [pin_label [$path_end pin]]] " "]
      set worst($min_max,$key) [list [path_start_name $path_end] [$path_end slack]]
    }
  }

  set lines {}
  set searched 0
  foreach link $links {
    lassign $link from_inst from_pin to_inst to_pin
    set key "$to_inst $to_pin"
    set from_key [expr {$from_inst eq "PIN" ? [list PIN $from_pin] : [list $from_inst]}]
    set slacks {}
    foreach min_max {min max} {
      if {[info exists worst($min_max,$key)] && [lindex $worst($min_max,$key) 0] eq $from_key} {
        lappend slacks [lindex $worst($min_max,$key) 1]
        continue
      }
      incr searched
      set from [expr {$from_inst eq "PIN" ? [sta::get_port_pin_error "port" $from_pin]
        : [sta::find_instance $from_inst]}]
      set ends [find_timing_paths -from [list $from] -to [list [link_pin $to_inst $to_pin]] \
        -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        fail "no timed $min_max path for link $from_inst $from_pin -> $to_inst $to_pin"
      }
      lappend slacks [[lindex $ends 0] slack]
    }
    lassign $slacks hold setup
    lappend lines "link $corner $from_inst $from_pin $to_inst $to_pin [ns $hold] [ns $setup]"
  }
  puts "clutha: corner $corner: [llength $links] links, $searched searched with -from"
  return $lines
}

# Engine steps

proc clutha::step_options {command arguments keys_spec required} {
  upvar 1 keys keys
  sta::parse_key_args "clutha::$command" arguments keys $keys_spec flags {}
  if {[llength $arguments] > 0} {
    fail "$command: unknown arguments $arguments"
  }
  foreach key $required {
    if {![info exists keys($key)]} {
      fail "$command: $key is required"
    }
  }
  foreach key {-setup -scandef -sdc -functional_sdc} {
    if {[info exists keys($key)]} {
      if {![file readable $keys($key)]} {
        fail "$command: cannot read $keys($key)"
      }
      set keys($key) [file normalize $keys($key)]
    }
  }
  set keys(-out) [file normalize $keys(-out)]
  engine_program
}

# Views go next to the engine's output folder, which the engine creates itself
proc clutha::views_folder {out} {
  set views $out.views
  file mkdir $views
  return $views
}

proc clutha::engine_step {command arguments} {
  lassign [run_engine [concat [list $command] $arguments]] status output
  if {$status == 2} {
    fail "$command: the engine rejected its input (exit status 2); the database is untouched"
  }
  if {$status != 0} {
    fail "$command: the engine failed with exit status $status; the database is untouched"
  }
}

proc clutha::timing_options {keys_var} {
  upvar 1 $keys_var keys
  set options {}
  foreach key {-sdc -corners -fast_libs -slow_libs -spef -setup -rc_script} {
    if {[info exists keys($key)]} {
      lappend options $key $keys($key)
    }
  }
  return $options
}

# Functional slack view for a step, when the step was given a functional SDC
proc clutha::slack_arguments {keys_var views tree_built} {
  upvar 1 $keys_var keys
  if {![info exists keys(-functional_sdc)]} {
    return {}
  }
  set options [list -sdc $keys(-functional_sdc)]
  foreach key {-corners -fast_libs -slow_libs -rc_script} {
    if {[info exists keys($key)]} {
      lappend options $key $keys($key)
    }
  }
  if {$tree_built} {
    lappend options -tree_built
  }
  return [list --slack [export_slack [file join $views slack.txt] {*}$options]]
}

proc clutha::stitch {args} {
  set spec {-setup -out -functional_sdc -corners -fast_libs -slow_libs -rc_script}
  step_options stitch $args $spec {-setup -out}
  set views [views_folder $keys(-out)]
  progress "stitch: exporting the placed database"
  set design [export_design [file join $views design.txt]]
  set slack [slack_arguments keys $views 0]
  engine_step stitch [concat [list --design $design --setup $keys(-setup)] $slack [list --out $keys(-out)]]
  apply_changes [file join $keys(-out) changes.txt]
  progress "stitch: done, SCANDEF [file join $keys(-out) scan.def], report [file join $keys(-out) stitch.rpt]"
}

proc clutha::reorder {args} {
  set spec {-setup -scandef -sdc -out -corners -fast_libs -slow_libs -spef -rc_script -functional_sdc}
  step_options reorder $args $spec {-setup -scandef -sdc -out}
  set views [views_folder $keys(-out)]
  progress "reorder: exporting the database after the clock tree"
  set design [export_design [file join $views design.txt]]
  set timing [export_timing [file join $views timing.txt] {*}[timing_options keys]]
  set slack [slack_arguments keys $views 1]
  engine_step reorder [concat [list --design $design --setup $keys(-setup) --scandef $keys(-scandef) \
    --timing $timing] $slack [list --out $keys(-out)]]
  apply_changes [file join $keys(-out) changes.txt]
  progress "reorder: done, SCANDEF [file join $keys(-out) scan.def], report [file join $keys(-out) reorder.rpt]"
}

proc clutha::holdfix {args} {
  set spec {-setup -scandef -sdc -out -corners -fast_libs -slow_libs -spef -rc_script}
  step_options holdfix $args $spec {-setup -scandef -sdc -out}
  set views [views_folder $keys(-out)]
  progress "holdfix: exporting the database and the slack of every chain link"
  set design [export_design [file join $views design.txt]]
  set timing [export_links [file join $views links.txt] -scandef $keys(-scandef) {*}[timing_options keys]]
  engine_step holdfix [list --design $design --setup $keys(-setup) --scandef $keys(-scandef) \
    --timing $timing --out $keys(-out)]
  apply_changes [file join $keys(-out) changes.txt]
  progress "holdfix: done, report [file join $keys(-out) holdfix.rpt]"
}

proc clutha::trace {args} {
  step_options trace $args {-setup -scandef -out} {-setup -scandef -out}
  set views [views_folder $keys(-out)]
  progress "trace: exporting the database"
  set design [export_design [file join $views design.txt]]
  lassign [run_engine [list trace --design $design --setup $keys(-setup) --scandef $keys(-scandef) \
    --out $keys(-out)]] status output
  if {$status == 1} {
    fail "trace: a chain breaks or differs from the SCANDEF; see [file join $keys(-out) trace.rpt]"
  }
  if {$status != 0} {
    fail "trace: the engine failed with exit status $status"
  }
  progress "trace: every chain traces and matches the SCANDEF"
}
