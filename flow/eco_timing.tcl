# Engineering change: timing on the extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/eco_common.tcl
source $::env(RESULTS_DIR)/6_0_eco.tcl

# Read the final database with its extraction, one corner a copy as sign-off reads them. The final report writes
# the extraction with '/' as its divider, which the flat names of the clock nets hold too, and the reader then
# misses those nets: the copy declares '|', which no name holds.
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(OBJECTS_DIR)/6_final_flat.spef
exec sed {0,/^\*DIVIDER/s/^\*DIVIDER .*/*DIVIDER |/} $::env(RESULTS_DIR)/6_final.spef > $spef
set parasitics {}
foreach corner $::env(CORNERS) { lappend parasitics $corner $spef }
read_corner_parasitics $parasitics
file delete $spef
read_mode_constraints $::env(ECO_SDC)

# Report the repaired endpoints and the split clock leaves
report_state "after routing, extracted"
foreach name $eco_endpoints {
  set line "eco: hold $name after routing:"
  foreach corner $::env(CORNERS) {
    append line [format " %s %.2f ps" $corner [slack_at [get_pins $name] min $corner]]
  }
  puts $line
}
foreach driver $eco_clock_drivers {
  set line "eco: $driver sinks at $::env(ECO_CLOCK_CORNER), after routing (ps):"
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
    append line [format " %.2f" [late_slew $pin $::env(ECO_CLOCK_CORNER)]]
  }
  puts $line
}
