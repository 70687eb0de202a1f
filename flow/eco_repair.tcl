# Slew and hold repair on the routed database

# The flow's last repair times the global route, whose view of the top's long clock wires put hold at FF up to
# 100 ps apart from the routed result (run top-base-r13), and the slice's SRAM inputs read 17 ps worse once
# extracted (run slice-base-r8). This step extracts the routed wires, repairs slew and hold against them, and
# routes the new and changed cells, before the filler cells go in.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_eco.spef]
  write_spef $spef
  read_spef $spef
}
extract_routed

# Worst slack in ps
proc worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}
set setup_before [worst max]
set hold_before [worst min]
set slew_before [sta::max_slew_violation_count]
puts [format "eco_repair: extracted, setup %.1f ps, hold %.1f ps, %d hold violators, %d slew violators" \
  $setup_before $hold_before [sta::endpoint_violation_count min] $slew_before]
if {$hold_before >= $::env(ECO_HOLD_MARGIN) && $slew_before == 0} {
  puts "eco_repair: hold and slew met, nothing to repair"
  return
}

# Record each net's pins with their cells' places and masters, and each cell's placement status, so that only
# new and resized cells move and only the nets whose pins changed or moved lose their wires
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
  }]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Repair slew, then hold, against the extracted wires
global_route -start_incremental
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new and resized cells around the others, which stay where they are
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} { $inst setPlacementStatus [lindex [dict get $cells_before $name] 0] }
}
check_placement

# Drop the wires of new and changed nets and route them
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco_repair: $rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_repair: nets left unrouted"
}

# Time the result
extract_routed
puts [format "eco_repair: repaired, setup %.1f ps (%.1f before), hold %.1f ps (%.1f before), %d hold violators, %d slew violators (%d before)" \
  [worst max] $setup_before [worst min] $hold_before [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] $slew_before]
