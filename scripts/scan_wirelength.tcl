# Scan wirelength from routed wires

proc fail {message} {
  puts "scan_wirelength: ERROR $message"
  puts "SCAN WIRELENGTH FAIL"
  exit 1
}

proc progress {message} {
  puts "scan_wirelength: $message"
}

proc pattern_match {pattern name} {
  set escaped [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  return [string match $escaped $name]
}

foreach name {SCAN_WL_ODB SCAN_WL_SETUP} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
set odb_file $::env(SCAN_WL_ODB)
set setup_file $::env(SCAN_WL_SETUP)
set scandef_file [expr {[info exists ::env(SCAN_WL_SCANDEF)] ? $::env(SCAN_WL_SCANDEF) : ""}]
set report_file [expr {[info exists ::env(SCAN_WL_REPORT)] ? $::env(SCAN_WL_REPORT) : ""}]
set scan_pin [expr {[info exists ::env(SCAN_WL_SCAN_PIN)] ? $::env(SCAN_WL_SCAN_PIN) : "SCD"}]
foreach file [list $odb_file $setup_file $scandef_file] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the setup
set setup_registers {}
set channel [open $setup_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $fields 0] {
    clutha-setup {}
    scan_out { set setup_scan_out [lindex $fields 1] }
    scan_in { set setup_scan_in [lindex $fields 1] }
    register { lappend setup_registers [lindex $fields 1] }
    scan_enable { set setup_enable [lrange $fields 1 2] }
    chains - test_clock - shift_value - hold_margin - setup_margin - critical_launchers - port_links {}
    default { fail "$setup_file:$number: unknown record [lindex $fields 0]" }
  }
}
close $channel
foreach name {setup_scan_in setup_scan_out setup_enable} {
  if {![info exists $name]} {
    fail "$setup_file: missing record [string range $name 6 end]"
  }
}

# Read the SCANDEF into links
proc read_scandef {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {#[^\n]*} $text {} text
  set tokens [regexp -all -inline {\(|\)|;|[^\s();]+} $text]
  set start [lsearch -exact $tokens SCANCHAINS]
  if {$start < 0} {
    fail "$path: no SCANCHAINS section"
  }
  set position [expr {$start + 3}]
  set segments {}
  while {[lindex $tokens $position] eq "-"} {
    set name [lindex $tokens [incr position]]
    incr position
    set elements {}
    set from {}
    set to {}
    while {[lindex $tokens $position] ne ";"} {
      if {[lindex $tokens $position] ne "+"} {
        fail "$path: unexpected [lindex $tokens $position] in $name"
      }
      set keyword [lindex $tokens [incr position]]
      incr position
      switch -- $keyword {
        PARTITION { incr position }
        START - STOP {
          set point [lrange $tokens $position [expr {$position + 1}]]
          incr position 2
          if {$keyword eq "START"} { set from $point } else { set to $point }
        }
        ORDERED - FLOATING {
          while {[lindex $tokens $position] ni {+ ; ""}} {
            set wrapped [expr {[lindex $tokens $position] eq "("}]
            if {$wrapped} { incr position }
            set inst [lindex $tokens $position]
            incr position
            set pins [dict create]
            while {[lindex $tokens $position] eq "("} {
              dict set pins [lindex $tokens [expr {$position + 1}]] [lindex $tokens [expr {$position + 2}]]
              incr position 4
            }
            if {$wrapped} { incr position }
            if {![dict exists $pins IN] || ![dict exists $pins OUT]} {
              fail "$path: element $inst of $name needs IN and OUT pins"
            }
            lappend elements [list $inst [dict get $pins IN] [dict get $pins OUT]]
          }
        }
        default { fail "$path: unknown keyword $keyword in $name" }
      }
    }
    incr position
    if {$from eq "" || $to eq ""} {
      fail "$path: segment $name needs START and STOP"
    }
    lappend segments [list $name $from $elements $to]
  }
  if {[lindex $tokens $position] ne "END"} {
    fail "$path: unexpected [lindex $tokens $position] after the segments"
  }
  return $segments
}

# Pin helpers: a pin is {inst pin} or {PIN port}
proc find_term {block pin} {
  lassign $pin owner name
  if {$owner eq "PIN"} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      # Netlists write bracketed names plain, the database escapes the brackets
      set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
    }
    if {$inst eq "NULL"} {
      fail "no instance $owner"
    }
    set term [$inst findITerm $name]
  }
  if {$term eq "NULL"} {
    fail "no pin [join $pin /]"
  }
  return $term
}

proc term_name {term} {
  if {[string match *dbBTerm $term]} {
    return "PIN [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Names compared without the database's escapes
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc term_pin {term} {
  if {[string match *dbBTerm $term]} {
    return [list PIN [$term getName]]
  }
  return [list [[$term getInst] getName] [[$term getMTerm] getName]]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Antenna diodes are left out, since they load a net without reading it
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Pins of antenna diodes on a net
proc antenna_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A buffer, inverter or delay cell: one signal input, one output, no state
proc pass_input {iterm} {
  if {[string match *dbBTerm $iterm]} {
    return ""
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential]} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { incr outputs }
      default { return "" }
    }
  }
  if {[llength $inputs] != 1 || $outputs != 1} {
    return ""
  }
  return [[$iterm getInst] findITerm [lindex $inputs 0]]
}

# Decode a net's routed wire into segments and vias
proc decode_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set points [dict create]
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT
              || $opcode == $odb::dbWireDecoder_VWIRE} {
      # A short or virtual wire, like a junction, starts a path at an earlier point of the net
      set layer [[$decoder getLayer] getName]
      set previous [lrange [dict get $points [$decoder getJunctionValue]] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [lrange [$decoder getPoint] 0 1]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$previous ne ""} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set other [[$decoder getLayer] getName]
      lappend vias [list {*}$previous $layer $other]
      set layer $other
      dict set points [$decoder getJunctionId] $previous
    }
  }
  return [list $segments $vias]
}

# Build the wire graph of a net: nodes x,y,layer and edges with lengths
proc net_graph {net} {
  set decoded [decode_net $net]
  if {$decoded eq "" || [llength [lindex $decoded 0]] == 0} {
    return ""
  }
  lassign $decoded segments vias
  # Index every point by layer and column, and by layer and row
  set columns [dict create]
  set rows [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      dict lappend columns "$layer,$x" $y
      dict lappend rows "$layer,$y" $x
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    foreach layer [list $bottom $top] {
      dict lappend columns "$layer,$x" $y
      dict lappend rows "$layer,$y" $x
    }
  }
  set adjacency [dict create]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    # Split a segment wherever another piece of wire ends on it
    if {$x1 == $x2 && $y1 != $y2} {
      foreach y [lsort -unique -integer [dict get $columns "$layer,$x1"]] {
        if {$y > min($y1, $y2) && $y < max($y1, $y2)} {
          lappend cuts [list $x1 $y]
        }
      }
      set cuts [lsort -integer -index 1 $cuts]
    } elseif {$y1 == $y2 && $x1 != $x2} {
      foreach x [lsort -unique -integer [dict get $rows "$layer,$y1"]] {
        if {$x > min($x1, $x2) && $x < max($x1, $x2)} {
          lappend cuts [list $x $y1]
        }
      }
      set cuts [lsort -integer -index 0 $cuts]
    }
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts [expr {$i - 1}]] ax ay
      lassign [lindex $cuts $i] bx by
      set a "$ax,$ay,$layer"
      set b "$bx,$by,$layer"
      if {$a eq $b} {
        continue
      }
      set key [lsort [list $a $b]]
      if {[dict exists $edges $key]} {
        continue
      }
      set length [expr {abs($ax - $bx) + abs($ay - $by)}]
      dict set edges $key $length
      dict lappend adjacency $a [list $b $length]
      dict lappend adjacency $b [list $a $length]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    set a "$x,$y,$bottom"
    set b "$x,$y,$top"
    set key [lsort [list $a $b]]
    if {![dict exists $edges $key]} {
      dict set edges $key 0
      dict lappend adjacency $a [list $b 0]
      dict lappend adjacency $b [list $a 0]
    }
  }
  set total 0
  dict for {key length} $edges {
    incr total $length
  }
  return [list $adjacency $total]
}

# Nodes of the graph that lie on a pin's shapes
proc term_nodes {graph term} {
  set shapes {}
  if {[string match *dbBTerm $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set found {}
  foreach node [dict keys [lindex $graph 0]] {
    lassign [split $node ,] x y layer
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$layer eq $shape_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $node
        break
      }
    }
  }
  return $found
}

# Wire that leads from the driver to one sink and feeds no other sink
proc branch_length {net driver target} {
  set graph [net_graph $net]
  if {$graph eq ""} {
    fail "net [$net getName] is not routed"
  }
  lassign $graph adjacency total
  set others {}
  foreach sink [net_sinks $net] {
    if {$sink ne $target} {
      lappend others $sink
    }
  }
  # Join wire pieces that meet only on a pin's own shapes, as the router may end two pieces on one pin. Antenna
  # diodes' pins count here, though they are no sinks, because the router may join two pieces through one
  foreach term [concat [list $driver] [net_sinks $net] [antenna_pins $net]] {
    set nodes [term_nodes $graph $term]
    set hub [lindex $nodes 0]
    foreach node [lrange $nodes 1 end] {
      dict lappend adjacency $hub [list $node 0]
      dict lappend adjacency $node [list $hub 0]
    }
  }
  set sources [term_nodes $graph $driver]
  set targets [term_nodes $graph $target]
  if {[llength $sources] == 0} {
    fail "net [$net getName]: the routed wire does not reach the driver [term_name $driver]"
  }
  if {[llength $targets] == 0} {
    fail "net [$net getName]: the routed wire does not reach [term_name $target]"
  }
  set other_nodes [dict create]
  foreach sink $others {
    foreach node [term_nodes $graph $sink] {
      dict set other_nodes $node 1
    }
  }

  # Walk the wire tree from the driver
  set parent [dict create]
  set order {}
  foreach node $sources {
    dict set parent $node [list "" 0]
    lappend order $node
  }
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach neighbour [dict get $adjacency $node] {
      lassign $neighbour next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $length]
        lappend order $next
      }
    }
  }
  set reached 0
  foreach node $targets {
    if {[dict exists $parent $node]} {
      set reached 1
    }
  }
  if {!$reached} {
    fail "net [$net getName]: [term_name $target] is not connected to [term_name $driver] by the routed wire"
  }
  if {[dict size $other_nodes] == 0} {
    return [list $total whole $total]
  }

  # Sum the edges whose far side holds the target and no other sink
  set has_target [dict create]
  set has_other [dict create]
  foreach node $targets {
    dict set has_target $node 1
  }
  dict for {node value} $other_nodes {
    dict set has_other $node 1
  }
  set length 0
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set node [lindex $order $i]
    lassign [dict get $parent $node] up edge
    set target_below [dict exists $has_target $node]
    set other_below [dict exists $has_other $node]
    if {$target_below && !$other_below} {
      incr length $edge
    }
    if {$up ne ""} {
      if {$target_below} {
        dict set has_target $up 1
      }
      if {$other_below} {
        dict set has_other $up 1
      }
    }
  }
  return [list $length branch $total]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $odb_file"

# Collect the chain links
set links {}
set latches {}
if {$scandef_file ne ""} {
  set segments [read_scandef $scandef_file]
  foreach segment $segments {
    lassign $segment name from elements to
    set previous $from
    foreach element $elements {
      lassign $element inst in_pin out_pin
      lappend links [list $name [list $inst $in_pin] $previous]
      set previous [list $inst $out_pin]
    }
    lappend links [list $name $to $previous]
    foreach point [list $from $to] {
      if {[lindex $point 0] ne "PIN" && [lindex $point 0] ni $latches} {
        lappend latches [lindex $point 0]
      }
    }
  }
  progress "[llength $segments] SCANDEF segments, [llength $links] links, [llength $latches] latches"
} else {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set registered 0
    foreach pattern $setup_registers {
      if {[pattern_match $pattern $name]} {
        set registered 1
      }
    }
    set iterm [$inst findITerm $scan_pin]
    if {$registered || $iterm eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {[string match *dbITerm $driver] && [llength [net_sinks $net]] > 0} {
      set driver_master [[$driver getInst] getMaster]
      set inputs 0
      foreach mterm [$driver_master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          incr inputs
        }
      }
      if {$inputs == 0} {
        continue
      }
    }
    lappend links [list traced [list $name $scan_pin] ""]
  }
  foreach bterm [$block getBTerms] {
    if {[pattern_match $setup_scan_out [$bterm getName]]} {
      lappend links [list traced [list PIN [$bterm getName]] ""]
    }
  }
  progress "traced mode: [llength $links] scan data pins and scan-out ports"
}

# Measure every link, walking back through chain buffers and delay cells
set rows {}
set scan_total 0
set shared_total 0
for {set index 0} {$index < [llength $links]} {incr index} {
  lassign [lindex $links $index] label receiver expected
  set term [find_term $block $receiver]
  set length 0
  set nets {}
  set kind whole
  set measuring 1
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "[term_name $term] is not connected"
    }
    set driver [net_driver $net]
    if {$measuring} {
      lassign [branch_length $net $driver $term] part how
      incr length $part
      lappend nets [$net getName]
      if {$how eq "branch"} {
        set kind branch
      }
    }
    set driver_pin [term_pin $driver]
    if {$expected ne "" && [plain $driver_pin] eq [plain $expected]} {
      break
    }
    set input [pass_input $driver]
    if {$input eq ""} {
      break
    }

    # Past a net with functional sinks, such as a repair's fanout buffer, follow the driver back to the launcher but
    # count no more wire, since that wire feeds functional sinks too
    if {[llength [net_sinks $net]] != 1} {
      if {$expected eq ""} {
        break
      }
      set measuring 0
    }
    set term $input
  }
  if {$expected ne "" && [plain $driver_pin] ne [plain $expected]} {
    fail "link to [join $receiver /] in $label is driven by [join $driver_pin /], the SCANDEF has [join $expected /]"
  }
  if {$expected eq "" && [string match *dbITerm $driver]} {
    set master [[$driver getInst] getMaster]
    set data [[$driver getInst] findITerm D]
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [string match GATE* [$mterm getName]]} {
        set clocked 1
      }
    }
    if {[$master isSequential] && $clocked && $data ne "NULL"} {
      set latch [[$driver getInst] getName]
      if {$latch ni $latches} {
        lappend latches $latch
        lappend links [list traced [list $latch D] ""]
      }
    }
  }
  set scan_total [expr {$scan_total + $length}]
  if {$kind eq "branch"} {
    set shared_total [expr {$shared_total + $length}]
  }
  lappend rows [list $label [join $driver_pin /] [join $receiver /] [join $nets ,] $length $kind]
}

# Scan-enable tree
lassign $setup_enable enable_pattern enable_pin
set enable_nets {}
foreach inst [$block getInsts] {
  if {[pattern_match $enable_pattern [$inst getName]]} {
    set iterm [$inst findITerm $enable_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend enable_nets [$iterm getNet]
    }
  }
}
if {[llength $enable_nets] != 1} {
  fail "scan_enable $enable_pattern $enable_pin names [llength $enable_nets] connected pins"
}
set enable_total 0
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  set net [lindex $enable_nets $i]
  set decoded [decode_net $net]
  if {$decoded eq "" || [llength [lindex $decoded 0]] == 0} {
    fail "scan-enable net [$net getName] is not routed"
  }
  foreach segment [lindex $decoded 0] {
    lassign $segment layer x1 y1 x2 y2
    incr enable_total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  foreach sink [net_sinks $net] {
    if {[string match *dbBTerm $sink] || [pass_input $sink] eq ""} {
      continue
    }
    foreach iterm [[$sink getInst] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $enable_nets} {
        lappend enable_nets [$iterm getNet]
      }
    }
  }
}

# Lockup-latch clock and tie branches
set clock_total 0
set tie_total 0
foreach latch $latches {
  set inst [$block findInst $latch]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "lockup latch pin $latch/[$mterm getName] is not connected"
    }
    set length [lindex [branch_length $net [net_driver $net] $iterm] 0]
    if {[$mterm getSigType] eq "CLOCK"} {
      incr clock_total $length
    } else {
      incr tie_total $length
    }
  }
}

# Report
proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
set lines {}
lappend lines [format "%-14s %-28s %-28s %10s %-7s %s" segment driver receiver um kind nets]
foreach row $rows {
  lassign $row label driver receiver nets length kind
  lappend lines [format "%-14s %-28s %-28s %10s %-7s %s" $label $driver $receiver [microns $length] $kind $nets]
}
lappend lines ""
lappend lines "links                  [llength $rows]"
lappend lines "scan wirelength        [microns $scan_total] um"
lappend lines "  on shared nets       [microns $shared_total] um"
lappend lines "scan-enable tree       [microns $enable_total] um ([llength $enable_nets] nets)"
lappend lines "latch clock branches   [microns $clock_total] um ([llength $latches] latches)"
lappend lines "latch ties             [microns $tie_total] um"
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  progress "wrote $report_file"
}
foreach line [lrange $lines end-6 end] {
  progress $line
}
puts "scan_wirelength_um [microns $scan_total]"
puts "SCAN WIRELENGTH PASS"
