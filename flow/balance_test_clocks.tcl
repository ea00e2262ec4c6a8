# Test clock branch balance

# Give the test input of every test-clock mux the latency buffers that the tree builder put in front of the mux's
# functional input. The builder balances a functional clock's branches behind its muxes with delaybuf_* strings on
# the functional side alone, and the test clock's own tree has none. On the header parser that left 1.3 ns of
# buffers on clk ahead of the parse-clock mux and none on test_clk, so in shift mode the parse registers saw the test
# clock about 0.8 ns before the mean, which broke sign-off's port skew and output hold. Copies of the same cells in
# the same order give the test clock the latency that balances the functional tree. Blocks whose functional inputs
# carry no delay buffers are left as they are.
if {![info exists ::env(FUNCTIONAL_CLOCKS)] || ![info exists ::env(TEST_CLOCKS)]} {
  utl::error FLW 971 "FUNCTIONAL_CLOCKS and TEST_CLOCKS must be set to balance the test clock's branches"
}

# Collect the clock ports of each mode
proc balance_clock_ports {names} {
  set ports {}
  foreach name $names {
    foreach clock [get_clocks -quiet $name] {
      foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
          lappend ports $name
        }
      }
    }
  }
  return $ports
}
set functional_ports [balance_clock_ports $::env(FUNCTIONAL_CLOCKS)]
set test_ports [balance_clock_ports $::env(TEST_CLOCKS)]

# Walk from an input pin back through single-input cells to a port, listing the cells passed
proc balance_walk {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports] > 0} {
      return [list [lindex $ports 0] $cells]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $cells]
    }
    set cell [$driver getInst]
    set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [[$cell getMaster] isSequential]} {
      return [list "" $cells]
    }
    lappend cells $cell
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $cells]
}

set block [ord::get_db_block]
set added 0
set muxes 0
foreach cell [$block getInsts] {
  set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
  if {[llength $inputs] < 2} continue

  # Find the functional and test inputs of a clock mux
  set functional_delays ""
  set test_pin ""
  set test_delays {}
  foreach pin $inputs {
    lassign [balance_walk $pin] port cells
    set delays [lmap passed $cells {expr {[string match delaybuf_* [$passed getName]] ? $passed : [continue]}}]
    if {$port in $functional_ports} {
      set functional_delays $delays
    } elseif {$port in $test_ports} {
      set test_pin $pin
      set test_delays $delays
    }
  }
  if {$test_pin eq "" || $functional_delays eq ""} continue
  incr muxes

  # Copy the functional side's delay buffers that the test side lacks, nearest the mux last
  set missing [expr {[llength $functional_delays] - [llength $test_delays]}]
  if {$missing <= 0} continue
  set net [$test_pin getNet]
  $test_pin disconnect
  foreach original [lrange [lreverse $functional_delays] end-[expr {$missing - 1}] end] {
    set master [$original getMaster]
    set name "test_clock_delay_$added"
    set copy [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach pin [$copy getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output
      }
    }
    lassign [$original getLocation] x y
    $copy setLocation $x $y
    $copy setOrient [$original getOrient]
    $copy setPlacementStatus PLACED
    set net $output
    incr added
  }
  $test_pin connect $net
  puts "balance_test_clocks: [$cell getName]/[[$test_pin getMTerm] getName] gets $missing delay buffers, as its functional input has"
}
puts "balance_test_clocks: $added delay buffers added in front of $muxes test-clock muxes"

# Legalise the copies, which sit on their originals
if {$added > 0} {
  detailed_placement
}
