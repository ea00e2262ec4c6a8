# Port links against the mean clock arrival

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Copy a SPEF with every capacitance of one net scaled
proc scale_net_caps {source target net factor} {
  set lines {}
  set in_net 0
  set in_cap 0
  set scaled 0
  foreach line [split [read_text $source] "\n"] {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set in_net [expr {$name eq $net}]
    } elseif {[string match {\*CAP*} $line]} {
      set in_cap 1
    } elseif {[string match {\**} $line]} {
      set in_cap 0
    } elseif {$in_net && $in_cap && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line "$head[expr {$value * $factor}]"
      incr scaled
    }
    lappend lines $line
  }
  write_text $target [join $lines "\n"]
  return $scaled
}

# Links view records as a dictionary of "corner link" and hold slack
proc view_holds {file} {
  set holds [dict create]
  foreach record [records_of [view_records $file "clutha-timing 1"] link] {
    dict set holds "[lindex $record 1] [join [lrange $record 2 5] " "]" [lindex $record 6]
  }
  return $holds
}

# Run the sign-off session on one corner and return its reference register and link slacks
proc signoff_session {work name corner wires odb links} {
  global test_dir case_dir
  set ::env(CLUTHA_TEST_ODB) $odb
  set ::env(CLUTHA_TEST_LIBS) [corner_libs $corner]
  set ::env(CLUTHA_TEST_SDC) $case_dir/shift_mean.sdc
  set ::env(CLUTHA_TEST_WIRES) $wires
  set ::env(CLUTHA_TEST_LINKS) $links
  set ::env(CLUTHA_TEST_OUT) $work/$name.txt
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $test_dir/report_ports.tcl >& $work/$name.log} message]} {
    check "$name sign-off session succeeds ($message)" 0
    return {}
  }
  set reference ""
  set slacks [dict create]
  foreach line [split [string trim [read_text $work/$name.txt]] "\n"] {
    switch -- [lindex $line 0] {
      reference {
        if {[lindex $line 1] eq "test_clk"} {
          set reference [lindex $line 2]
        }
      }
      link {
        dict set slacks "$corner [join [lrange $line 1 4] " "]" [lindex $line 5]
      }
    }
  }
  return [list $reference $slacks]
}

run_test port_reference {
  set work [test_work port_reference]
  load_start_design
  set program [require_engine]
  if {$program eq ""} {
    return
  }

  step "stitching the mini block with the hand-written chains"
  set changes [prepare_changes $case_dir/chains.changes $work/chains.changes [current_fingerprint $program $work]]
  clutha::apply_changes $changes
  write_db $work/stitched.odb
  set links {
    {PIN scan_in[0] a0_reg SCD} {a0_reg Q a1_reg SCD} {a1_reg Q a2_reg SCD} {a2_reg Q a3_reg SCD}
    {a3_reg Q clutha_lockup_0_1 D} {clutha_lockup_0_1 Q b0_reg SCD} {b0_reg Q b1_reg SCD}
    {b1_reg Q PIN scan_out[0]} {PIN scan_in[1] neg_reg SCD} {neg_reg Q clutha_lockup_1_1 D}
    {clutha_lockup_1_1 Q b2_reg SCD} {b2_reg Q PIN scan_out[1]}
  }
  write_text $work/links.txt [join $links "\n"]
  set options [list -sdc $case_dir/shift_mean.sdc -scandef $case_dir/chains.def -setup $case_dir/clutha.setup \
    -fast_libs [corner_libs fast] -slow_libs [corner_libs slow]]

  step "writing SPEF files with a heavy clock net in domain a"
  # Ten times the capacitance on clk_a_int puts domain a's registers nearest the mean once wires are loaded, while
  # without wires a domain b register is nearest, so a reference picked before the wires moves the port budgets
  foreach corner {fast slow} {
    write_text $work/spef_$corner.tcl [join [list \
      {*}[lmap lib [corner_libs $corner] {list read_liberty $lib}] \
      [list read_db $work/stitched.odb] \
      [list source $platform_dir/setRC.tcl] \
      [list estimate_parasitics -placement -spef_file $work/estimated_$corner.spef]] "\n"]
    exec openroad -no_init -no_splash -threads 1 -exit $work/spef_$corner.tcl >& $work/spef_$corner.log
    set scaled [scale_net_caps $work/estimated_$corner.spef $work/heavy_$corner.spef clk_a_int 10.0]
    check "$corner: clk_a_int has capacitances to scale ($scaled)" {$scaled > 0}
  }

  step "exporting the links view with the heavy SPEF"
  clutha::export_links $work/heavy.txt {*}$options -spef [list fast $work/heavy_fast.spef slow $work/heavy_slow.spef]
  set exported [view_holds $work/heavy.txt]

  step "timing the same links in sign-off sessions"
  foreach corner {fast slow} {
    lassign [signoff_session $work heavy_$corner $corner $work/heavy_$corner.spef $work/stitched.odb $work/links.txt] \
      reference signed
    lassign [signoff_session $work bare_$corner $corner none $work/stitched.odb $work/links.txt] bare_reference
    check "$corner: the reference register with wires ($reference) differs from the one without ($bare_reference)" \
      {$reference ne "" && $bare_reference ne "" && $reference ne $bare_reference}
    foreach link $links {
      set key "$corner [join $link " "]"
      set ours [expr {[dict exists $exported $key] ? [dict get $exported $key] : "missing"}]
      set theirs [expr {[dict exists $signed $key] ? [dict get $signed $key] : "missing"}]
      check "$key: exported hold $ours, sign-off session $theirs" \
        {[string is double -strict $ours] && [string is double -strict $theirs] && abs($ours - $theirs) < 0.00015}
    }
  }

  step "exporting with placement parasitics"
  clutha::export_links $work/estimated.txt {*}$options
  set exported [view_holds $work/estimated.txt]
  foreach corner {fast slow} {
    lassign [signoff_session $work estimated_$corner $corner estimate $work/stitched.odb $work/links.txt] reference signed
    foreach link [lsearch -all -inline $links *PIN*] {
      set key "$corner [join $link " "]"
      set ours [expr {[dict exists $exported $key] ? [dict get $exported $key] : "missing"}]
      set theirs [expr {[dict exists $signed $key] ? [dict get $signed $key] : "missing"}]
      check "$key: exported hold $ours, sign-off session with estimated wires $theirs" \
        {[string is double -strict $ours] && [string is double -strict $theirs] && abs($ours - $theirs) < 0.00015}
    }
  }
}
