# Hold cell taken off a chain link

read_db $::env(DROP_HOLD_IN)
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]

# Find where the net's wire drops to Metal1 inside a box, which must be at exactly one point
proc pin_landing {net box} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT} {
      set last [lrange [$decoder getPoint] 0 1]
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [$decoder getPoint_ext] 0 1]
      continue
    }
    set via NULL
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    }
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1" || $last eq ""} continue
    lassign $last x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && $last ni $points} {
      lappend points $last
    }
  }
  if {[llength $points] != 1} {
    puts "drop_hold_cell: net [$net getName] lands on Metal1 at [llength $points] points inside the hold cell"
    exit 2
  }
  return [lindex $points 0]
}

# Pick the first engine hold cell by name
set holds {}
foreach inst [$block getInsts] {
  if {[string match clutha_hold* [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
set holds [lsort $holds]
if {[llength $holds] == 0} {
  puts "drop_hold_cell: the database has no clutha hold cell, so nothing was removed"
  exit 0
}
set hold [$block findInst [lindex $holds 0]]
set box [$hold getBBox]
set in_net [[$hold findITerm A] getNet]
set out_net [[$hold findITerm X] getNet]
if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getWire] eq "NULL" || [$out_net getWire] eq "NULL"} {
  puts "drop_hold_cell: [$hold getName] is not on two routed nets"
  exit 2
}
puts "drop_hold_cell: removing [$hold getName] ([[$hold getMaster] getName]) from net [$in_net getName]"
set loads {}
foreach iterm [$out_net getITerms] {
  if {[$iterm getInst] ne $hold} {
    lappend loads $iterm
    puts "drop_hold_cell: load [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
}
set start [pin_landing $in_net $box]
set end [pin_landing $out_net $box]

# Move the loads to the hold cell's input net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $in_net
}

# Keep both routed wires and join them with a Metal1 strap across the empty footprint.
# Rerouting the net instead would send the whole block through the detailed router again, which takes minutes.
[$in_net getWire] append [$out_net getWire]
odb::dbInst_destroy $hold
odb::dbNet_destroy $out_net
set encoder [odb::dbWireEncoder]
$encoder append [$in_net getWire]
$encoder newPath $metal1 ROUTED
set corner [list [lindex $end 0] [lindex $start 1]]
set previous {}
foreach point [list $start $corner $end] {
  if {$point ne $previous} {
    $encoder addPoint {*}$point
  }
  set previous $point
}
$encoder end
puts "drop_hold_cell: strap on Metal1 from $start through $corner to $end"

write_db $::env(DROP_HOLD_OUT)
puts "drop_hold_cell: wrote $::env(DROP_HOLD_OUT)"
