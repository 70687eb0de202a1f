# Engineering change on the routed database

# Reads the routed and filled database (ECO_INPUT under RESULTS_DIR), repairs hold and setup against the extracted
# wires (ECO_REPAIR = 1), routes again the nets that detailed routing left in violation (ECO_DRC_REPORT), and
# writes 6_1_fill.odb for the final report and the GDS. Every other net keeps its wires.
#
# The routed database keeps a global-route guide on every net, and detailed_route routes every net that has
# one: on the routed slice it routed all 79,735 nets again over their own wires (a trial on run slice-base-r11's
# 5_route.odb). So the guides are dropped from every net that keeps its wires, and only the changed nets, with
# their wires removed, are left for the router.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires into both corners
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_$name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack in ps, over both corners
proc worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}
proc report_state {when} {
  puts [format "eco_route: %s: setup %.1f ps, hold %.1f ps, %d setup and %d hold violators" $when \
    [worst max] [worst min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
extract_routed before
report_state "before"

# Each net's pins and each cell's placement, to find what the change touched
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
set place_before {}
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Nets that detailed routing left in violation, from its report; supply nets keep their straps
set drc_nets {}
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set file [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco_route: net $name of the routing report is not in the database" }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set drc_nets $name 1
    }
  }
  close $file
  puts "eco_route: [dict size $drc_nets] signal nets in violation in $::env(ECO_DRC_REPORT)"
}

# Guides for every net, from a global route of the placement as it stands, then the repair
remove_fillers
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
pin_access
global_route -allow_congestion
if {$::env(ECO_REPAIR)} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  extract_routed repair
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Only new and resized cells move
  foreach inst [$block getInsts] {
    if {[dict exists $place_before [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $place_before $name]} { $inst setPlacementStatus [lindex [dict get $place_before $name] 0] }
  }
  check_placement
  global_route -end_incremental -allow_congestion
}

# Route again only the nets whose pins changed or moved, the new ones and those in violation
set rerouted 0
set kept 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
    || [dict exists $drc_nets $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $place_before [$inst getName]]
        || [lrange [dict get $place_before [$inst getName]] 1 end] ne [lrange $now 1 end]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  } else {
    $net clearGuides
    incr kept
  }
}
puts "eco_route: $rerouted nets to route, $kept keep their wires"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "eco_route: nets left unrouted"
}

# Fill the rows again and time the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_routed after
report_state "after"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
