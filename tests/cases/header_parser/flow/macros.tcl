# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) sram_halo_x sram_halo_y
set sram_halo_x [expr {round($sram_halo_x * $dbu)}]
set sram_halo_y [expr {round($sram_halo_y * $dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Collect the SRAMs in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] == 0} {
  utl::error FLW 921 "no SRAM to place"
}

# Line the SRAMs up along the top edge of the core, two halos apart and centred, with their pins facing down into the logic
set width [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set gap [expr {2 * $sram_halo_x}]
set span [expr {[llength $srams] * $width + ([llength $srams] - 1) * $gap}]
if {$span > [$core dx]} {
  utl::error FLW 922 "[llength $srams] SRAMs do not fit in one row of the core"
}
set x [expr {[$core xMin] + ([$core dx] - $span) / 2}]
set y [expr {[$core yMin] + (([$core dy] - $height) / $row_height) * $row_height}]
foreach inst $srams {
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] R0"
  set x [expr {$x + $width + $gap}]
}

# Keep standard cells out of the SRAMs' band, the gaps between them included, since a gap of two halos gets no power strap
set first [[lindex $srams 0] getBBox]
set last [[lindex $srams end] getBBox]
odb::dbBlockage_create $block [expr {max([$first xMin] - $sram_halo_x, [$core xMin])}] \
  [expr {max([$first yMin] - $sram_halo_y, [$core yMin])}] [expr {min([$last xMax] + $sram_halo_x, [$core xMax])}] \
  [$core yMax]
