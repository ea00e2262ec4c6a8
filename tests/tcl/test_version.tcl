# Engine version check

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Write a stand-in engine that answers --version with the given text and exit status
proc fake_engine {folder name text status} {
  set path $folder/$name
  write_text $path "#!/bin/sh\nprintf '%s\\n' '$text'\nexit $status\n"
  file attributes $path -permissions 0755
  return $path
}

# Run a script with CLUTHA_BIN set, and return {error message} or {ok result}
proc with_engine {program script} {
  set saved [expr {[info exists ::env(CLUTHA_BIN)] ? $::env(CLUTHA_BIN) : ""}]
  set ::env(CLUTHA_BIN) $program
  set failed [catch {uplevel 1 $script} message]
  set ::env(CLUTHA_BIN) $saved
  return [list [expr {$failed ? "error" : "ok"}] $message]
}

run_test version {
  set work [test_work version]
  set program [require_engine]
  if {$program eq ""} {
    return
  }

  step "reading both versions"
  check "clutha::version is 2.0 ([clutha::version])" {[clutha::version] eq "2.0"}
  set reported [string trim [exec -ignorestderr -- $program --version]]
  check "the engine reports 'clutha [clutha::version]' ($reported)" {$reported eq "clutha [clutha::version]"}

  step "accepting an engine of the same major version"
  set minor [fake_engine $work minor "clutha 2.7" 0]
  lassign [with_engine $minor {clutha::engine_program}] outcome message
  check "engine 2.7 accepted ($outcome: $message)" {$outcome eq "ok" && $message eq $minor}

  step "refusing engines of another major version or without a version"
  foreach {name text status expected} {
    major "clutha 3.0" 0 {is clutha 3.0, but this Tcl layer is 2.0}
    older "clutha 1.0" 0 {is clutha 1.0, but this Tcl layer is 2.0}
    garbled "scan tool 1.0" 0 {reports 'scan tool 1.0', not 'clutha MAJOR.MINOR'}
    silent "usage: clutha stitch" 2 {does not report its version ('usage: clutha stitch')}
  } {
    set fake [fake_engine $work $name $text $status]
    lassign [with_engine $fake {clutha::engine_program}] outcome message
    check "$name engine refused ($message)" {$outcome eq "error" && [string first $expected $message] >= 0}
  }

  step "a step stops before it exports anything"
  set fake [fake_engine $work step_major "clutha 3.0" 0]
  set out $work/stitch
  lassign [with_engine $fake {clutha::stitch -setup $case_dir/clutha.setup -out $out}] outcome message
  check "stitch refused ($message)" {$outcome eq "error" && [string first "clutha 3.0" $message] >= 0}
  check "no views folder written" {![file exists $out.views] && ![file exists $out]}
}
