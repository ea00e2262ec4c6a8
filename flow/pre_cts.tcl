# Steps before the clock tree

# Take out the generated clocks that the block defines on a branch of their master's tree. The tree builder's latency
# balancer takes a sink's arrival only from a path that starts at the root's own net, so it finds none at the sinks of
# such a clock (CTS-0179), counts them as zero and balances that branch against nothing. Without the generated clock
# the master reaches those sinks through the gate, and the balancer sets their delay with the rest of its tree. The
# post-tree hook reads the flow SDC again, which defines them anew.
if {![info exists ::env(CLOCKS_AFTER_TREE)] || [llength $::env(CLOCKS_AFTER_TREE)] == 0} {
  utl::error FLW 964 "CLOCKS_AFTER_TREE is not set in the block's flow configuration"
}
# Drop every clock group as well, so that the post-tree hook's reading of the flow SDC makes them anew once every clock
# exists again. OpenSTA fails to keep apart a clock that was made after an earlier group of the session. OpenROAD has no
# command that lists the groups, and its unset_clock_groups -all fails, so the names come from write_sdc.
set groups_sdc [file join $::env(RESULTS_DIR) pre_cts_groups.sdc]
write_sdc $groups_sdc
set handle [open $groups_sdc]
set groups {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set_clock_groups -name (\S+) -(physically_exclusive|logically_exclusive|asynchronous)} $line -> name kind]} {
    lappend groups $name $kind
  }
}
close $handle
file delete $groups_sdc
foreach {name kind} $groups {
  unset_clock_groups -$kind -name $name
}
puts "pre_cts: [expr {[llength $groups] / 2}] clock groups dropped"

set ::clocks_after_tree {}
foreach name $::env(CLOCKS_AFTER_TREE) {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1 || ![get_property $clock is_generated]} {
    utl::error FLW 965 "CLOCKS_AFTER_TREE names $name, which is no generated clock of the SDC"
  }
  delete_generated_clock $clock
  lappend ::clocks_after_tree $name
}
puts "pre_cts: held back from the tree builder: $::clocks_after_tree"

# Clone the clock inverters of the falling-edge registers and put each clone at the register that it clocks. The
# flow's own call of repair_clock_inverters leaves every clone where the shared inverter stood, up to a few hundred
# microns from its register, and the tree builder then takes that spot as the register's sink: the single inverter
# drives the wire that is left, and its register's clock slew missed sign-off's 150 ps at the typical corner (run record
# "Header parser period search"). The clones overlap their registers here and the tree stage's detailed placement,
# which follows the tree builder, legalises them. The flow's own call afterwards finds nothing left to clone.
repair_clock_inverters
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set register [$load getInst]
  if {![[$register getMaster] isSequential] || [[$load getMTerm] getSigType] ne "CLOCK"} continue
  lassign [$register getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "pre_cts: $moved clock inverters moved to the registers that they clock"
