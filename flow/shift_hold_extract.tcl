# Parasitics of a routed database
#
# Usage: openroad -exit shift_hold_extract.tcl with EXTRACT_ODB, EXTRACT_RULES, EXTRACT_SPEF and TECH_LEF set
#
# Extracts as sign-off does: the kit's nominal rules, and the cut resistances of the technology LEF, since the flow's
# set_layer_rc may have changed the database's own.

read_db $::env(EXTRACT_ODB)

# Take the cut resistances from the technology LEF
set channel [open $::env(TECH_LEF)]
set layer ""
set cuts 0
while {[gets $channel line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found ne "NULL"} {
      $found setResistance $ohms
      incr cuts
    }
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel
if {$cuts == 0} {
  puts "shift_hold_extract: no cut resistance in $::env(TECH_LEF)"
  exit 1
}
puts "shift_hold_extract: $cuts cut layers from $::env(TECH_LEF)"

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
