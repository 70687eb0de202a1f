# Engineering change on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/eco_common.tcl
source $::env(PROJECT)/flow/eco_spread.tcl

read_routed_layout
set block [ord::get_db_block]
report_state "before"

# Take the fill cells out, to make room for the new cells
remove_fillers

# Record each net's pins and each cell's place, to find afterwards the nets whose pins changed or moved
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
proc cell_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
set place_before {}
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getPlacementStatus] [cell_place $inst]]
}
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

# At the top, the edits that bring the registers' clock latencies into a window, planned in a session of their
# own (flow/eco_plan.tcl); they are made after the hold repair, which allows for them
set plan {}
set max_shift 0.0
if {[env_var_exists_and_non_empty ECO_SPREAD_TARGET]} {
  source $::env(RESULTS_DIR)/6_0_eco_plan.tcl
  set plan $eco_plan
  dict for {name corners} [lindex $plan 1] {
    set max_shift [tcl::mathfunc::max $max_shift {*}[lmap value [dict values $corners] { expr {abs($value)} }]]
  }
  puts [format "eco: spread: %d planned edits, latencies move by up to %.1f ps" [llength [lindex $plan 0]] $max_shift]
}

# The change that the planned clock edits make to a path's hold slack at the corner: the launch's shift less the
# capture's (setup changes the other way round). The port budgets count from the registers' mean arrival, which
# moves by the mean shift.
proc path_shift {plan path corner} {
  if {![llength $plan]} { return 0.0 }
  set shifts {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$pin is_top_level_port]} {
      lappend shifts [spread_mean_shift $plan $corner]
    } else {
      lappend shifts [spread_inst_shift $plan [sta::sta_to_db_inst [$pin instance]] $corner]
    }
  }
  return [expr {[lindex $shifts 0] - [lindex $shifts 1]}]
}

# The margin that a path from an input port keeps over the floor and the target. Its budget counts from the
# registers' mean arrival, which flat timing takes over the slices' registers too and the top's sign-off over the
# top's own: release-4's flat timing of the base top read a reference 2.6 ps earlier, and hold at two feed ports
# 0.1 ps under zero where the top's sign-off read +2.4 ps.
proc path_margin {path} {
  if {[[get_property $path startpoint] is_top_level_port]} { return $::env(ECO_PORT_HOLD_MARGIN) }
  return 0.0
}

# The data endpoints whose hold slack at a corner, with the clock edits of the plan (none once they are made) and
# less the port margin, falls under the floor: endpoint name to {pin {corner {predicted shift margin}}}, for the
# worst of its paths. They are listed before any edit, since an edit frees the timer's paths.
proc hold_corrections {plan max_shift} {
  set corrections {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 2 \
        -slack_max [expr {$::env(ECO_HOLD_FLOOR) + $max_shift + $::env(ECO_PORT_HOLD_MARGIN)}]] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set shift [path_shift $plan $path $corner]
      set margin [path_margin $path]
      set predicted [expr {[get_property $path slack] + $shift - $margin}]
      if {![dict exists $corrections $name]} { dict set corrections $name [list $pin {}] }
      set worst [dict get $corrections $name]
      if {![dict exists [lindex $worst 1] $corner] || [lindex [dict get [lindex $worst 1] $corner] 0] > $predicted} {
        dict set corrections $name [list $pin [dict replace [lindex $worst 1] $corner [list $predicted $shift $margin]]]
      }
    }
  }
  return $corrections
}

# The endpoint's hold and setup with the clock edits: the worst corner of the slack less the shift, and for hold
# less the margin of its worst path too
proc predicted_slack {pin min_max shifts} {
  set worst inf
  dict for {corner entry} $shifts {
    lassign $entry predicted shift margin
    if {$min_max eq "max"} {
      set shift [expr {-$shift}]
      set margin 0.0
    }
    set worst [expr {min($worst, [slack_at $pin $min_max $corner] + $shift - $margin)}]
  }
  return $worst
}

# Delay each listed endpoint under the floor to the target, with buffers in front of its pin. It is judged on
# sign-off's parasitics; the new nets have none yet, which makes each buffer look a little faster than it will
# be. Returns the pins repaired and the buffers added.
proc hold_repair {corrections when} {
  set buffers 0
  set repaired {}
  dict for {name entry} $corrections {
    lassign $entry pin shifts
    set before [predicted_slack $pin min $shifts]
    if {$before >= $::env(ECO_HOLD_FLOOR)} continue
    if {[$pin is_top_level_port]} {
      error "eco: hold at port $name is under the floor, and only cell inputs are repaired"
    }
    set slack $before
    set count 0
    while {$slack < $::env(ECO_HOLD_TARGET) && $count < $::env(ECO_HOLD_CHAIN)} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold \
        -net_name eco_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
      incr buffers
      set slack [predicted_slack $pin min $shifts]
    }
    set setup [predicted_slack $pin max $shifts]
    puts [format "eco: hold %s: %.2f ps to %.2f ps with %d buffers, setup %.2f ps, %s" \
      $name $before $slack $count $setup $when]
    if {$setup < $::env(ECO_SETUP_FLOOR)} {
      error "eco: setup at $name fell to $setup ps, under $::env(ECO_SETUP_FLOOR) ps"
    }
    lappend repaired $pin
  }
  return [list $repaired $buffers]
}

# Hold, with the clock edits as planned. The clock slew's splits below move other endpoints by a few ps, and the
# plan's shifts are placement's estimate, so a second round below times the design again once the edits are made.
lassign [hold_repair [hold_corrections $plan $max_shift] "with the clock edits"] repaired buffers
puts "eco: [llength $repaired] endpoints under $::env(ECO_HOLD_FLOOR) ps, $buffers hold buffers"

# The clock spread's edits, as planned
if {[llength $plan]} {
  lassign [spread_apply $plan] spread_cells relocated
  puts "eco: spread: [llength $spread_cells] delay buffers added, [llength $relocated] clock buffers moved"
}

# Split each clock leaf that drives a register clock pin over the slew target. A copy of the leaf's buffer, fed
# from the same net and placed at the centroid of the sinks over ECO_CLOCK_SPLIT, takes those sinks over.
set leaves {}
foreach entry [clock_pins_over $::env(ECO_CLOCK_SLEW)] {
  set net [get_nets -of_objects [lindex $entry 0]]
  dict set leaves [sta::sta_to_db_net $net] $net
}
set copies {}
dict for {leaf net} $leaves {
  set driver [[$leaf getFirstOutput] getInst]
  set moved {}
  set x 0
  set y 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[late_slew $pin $::env(ECO_CLOCK_CORNER)] <= $::env(ECO_CLOCK_SPLIT)} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend moved $iterm
    incr x $pin_x
    incr y $pin_y
  }
  set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {[llength $moved] == $sinks} {
    error "eco: every sink of [$leaf getName] is over $::env(ECO_CLOCK_SPLIT) ps, which a split cannot mend"
  }
  set index [llength $copies]
  set copy [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_$index]
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set branch [odb::dbNet_create $block eco_clknet_$index]
  $branch setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} { $branch setNonDefaultRule [$leaf getNonDefaultRule] }
  [$copy findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend copies $copy
  lassign [$copy getLocation] copy_x copy_y
  puts [format "eco: leaf %s split: %s takes %d of its %d sinks at (%.2f, %.2f) um" [$leaf getName] \
    [$copy getName] [llength $moved] $sinks [ord::dbu_to_microns $copy_x] [ord::dbu_to_microns $copy_y]]
}

# Hold again on the changed design, with every edit made: release-4's change of the base top left the estimate
# after its edits at 0.50 ps at FF, under the floor, and routed the ports' paths had 2.4 ps in the top's sign-off
lassign [hold_repair [hold_corrections {} 0.0] "after the edits"] again more
lappend repaired {*}$again
puts "eco: [llength $again] endpoints under $::env(ECO_HOLD_FLOOR) ps after the edits, $more hold buffers"

# Report the estimate before routing
report_state "after the changes, before routing"

# Legalize the new cells around the others, which stay where they are
if {![info exists relocated]} { set relocated {} }
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]] && [$inst getName] ni $relocated} { $inst setPlacementStatus LOCKED }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name]} { $inst setPlacementStatus [lindex [dict get $place_before $name] 0] }
}
check_placement

# Remove the wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set changed [expr {![dict exists $place_before [$inst getName]]
      || [lindex [dict get $place_before [$inst getName]] 1] ne [cell_place $inst]}]
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental
foreach name $rerouted {
  if {![llength [[$block findNet $name] getGuides]]} { error "eco: net $name has no route guide" }
}

# Write the changed database and what the routing and timing steps need to know of the change
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $place_before [$inst getName]]} { lappend new_cells [$inst getName] }
}
set channel [open $::env(RESULTS_DIR)/6_0_eco.tcl w]
puts $channel [list set eco_new_cells $new_cells]
puts $channel [list set eco_rerouted $rerouted]
puts $channel [list set eco_endpoints [lmap pin $repaired { get_full_name $pin }]]
puts $channel [list set eco_clock_drivers [concat \
  [lmap leaf [dict keys $leaves] { string cat [[[$leaf getFirstOutput] getInst] getName] /Y }] \
  [lmap copy $copies { string cat [$copy getName] /Y }]]]
close $channel
puts "eco: [llength $new_cells] new cells, changed database written"
