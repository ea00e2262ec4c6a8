# Hold cells on chain links
#
# Usage: openroad -exit link_hold_cells.tcl with LINK_HOLD_ODB set to a database
# and CLUTHA_SETUP to the block's scan setup
#
# Counts the cells that timing repair inserted for hold (OpenROAD names them
# hold*) and the engine's hold cells (clutha_hold*), split into those whose
# output reaches a scan data pin (SCD of a scan flop or D of a lockup latch) or
# a scan-out port through buffers only, and the rest.

read_db $::env(LINK_HOLD_ODB)
source [file join [file dirname [file normalize [info script]]] scan_setup.tcl]
set block [ord::get_db_block]
set scan_out_ports [scan_setup_ports scan_out]

# Tell whether a net reaches a scan data pin or a scan-out port through buffers and hold cells only
proc reaches_scan_pin {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::scan_out_ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([regexp {^sg13g2_dl[lh]} $master] && $pin eq "D")} {
      return 1
    }
    if {$depth > 0 && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set out [[[$iterm getInst] findITerm X] getNet]
      if {$out ne "NULL" && [reaches_scan_pin $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Count each kind of hold cell
set counts [dict create repair_link 0 repair_other 0 clutha_link 0 clutha_other 0]
set area [dict create repair_link 0.0 repair_other 0.0 clutha_link 0.0 clutha_other 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    set kind repair
  } elseif {[string match clutha_hold* $name]} {
    set kind clutha
  } else {
    continue
  }
  set out [$inst findITerm X]
  if {$out eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
  }
  set net [$out getNet]
  set place [expr {$net ne "NULL" && [reaches_scan_pin $net 8] ? "link" : "other"}]
  dict incr counts ${kind}_$place
  set master [$inst getMaster]
  dict set area ${kind}_$place [expr {[dict get $area ${kind}_$place] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {key count} $counts {
  puts [format "link_hold_cells %-13s %5d cells %9.1f um2" $key $count [dict get $area $key]]
}
