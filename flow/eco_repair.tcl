# Hold repair on the routed database

# The flow's last repair times the global route, whose view of the top's long clock wires put hold at FF up to
# 100 ps apart from the routed result (run top-base-r13), and the slice's SRAM inputs read 17 ps worse once
# extracted (run slice-base-r8). This step extracts the routed wires, repairs hold against them, and routes the
# new buffers, before the filler cells go in.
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
puts [format "eco_repair: extracted, setup %.1f ps, hold %.1f ps, %d hold violators" $setup_before $hold_before \
  [sta::endpoint_violation_count min]]
if {$hold_before >= $::env(ECO_HOLD_MARGIN)} {
  puts "eco_repair: hold met, nothing to repair"
  return
}

# Record each net's pins and each cell's placement status, so that only the new cells move and only the nets
# whose pins changed lose their wires
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
set status_before {}
foreach inst [$block getInsts] { dict set status_before [$inst getName] [$inst getPlacementStatus] }

# Repair hold against the extracted wires
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new buffers around the fixed cells
foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} { $inst setPlacementStatus [dict get $status_before $name] }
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
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -verbose 1
if {![design_is_routed]} {
  error "eco_repair: nets left unrouted"
}

# Time the result
extract_routed
puts [format "eco_repair: repaired, setup %.1f ps (%.1f before), hold %.1f ps (%.1f before), %d hold violators" \
  [worst max] $setup_before [worst min] $hold_before [sta::endpoint_violation_count min]]
