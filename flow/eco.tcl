# Engineering change on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed database
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]

# Give the clock cells and nets plain slashes, as sign-off does when it reads the layout. Its parasitics carry
# those names, and the tree builder escaped the slash in every name that it derived from a gated clock.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "eco: $renamed names with escaped slashes made plain"

# Read sign-off's parasitics, one file a corner
foreach {corner spef} $::env(ECO_SPEF) {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Read the functional mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Slack and slew helpers, in ps. Sign-off's clock slew limit covers the registers' clock pins, not the SRAMs'.
proc slack_at {pin min_max {corner ""}} {
  set arguments [list -to $pin -path_delay $min_max]
  if {$corner ne ""} { lappend arguments -corner $corner }
  set path [find_timing_paths {*}$arguments]
  if {$path eq ""} { return inf }
  return [get_property $path slack]
}

proc worst_slack {min_max corner} {
  set path [find_timing_paths -path_delay $min_max -corner $corner]
  if {$path eq ""} { return inf }
  return [get_property $path slack]
}

proc late_slew {pin corner} {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}

proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [late_slew $pin $::env(ECO_CLOCK_CORNER)]
    if {$slew > $limit} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc report_state {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s: worst setup %.2f ps, worst hold %.2f ps" $when $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
  set over [clock_pins_over $::env(ECO_CLOCK_SLEW)]
  puts [format "eco: %s: %d register clock pins over %s ps at %s" $when [llength $over] $::env(ECO_CLOCK_SLEW) \
    $::env(ECO_CLOCK_CORNER)]
  foreach entry [lrange $over 0 9] {
    puts [format "eco: %s:   %s %.2f ps" $when [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
}

report_state "before"

# Record each net's pins and each cell's place, so that only new and moved cells move and only the nets whose
# pins changed or moved lose their wires
remove_fillers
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

# Delay each data endpoint under the hold floor to the target, with buffers in front of its pin. This comes
# before the clock edits, so that every endpoint is judged on sign-off's parasitics; the new nets have none yet,
# which makes each buffer look a little faster than it will be. The endpoints are listed before the first edit,
# since an edit frees the timer's paths.
set buffers 0
set repaired {}
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_FLOOR) \
  -group_path_count 100000 -endpoint_path_count 1] { get_property $path endpoint }]
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { error "eco: hold at port $name is under the floor; the change repairs register inputs only" }
  set before [slack_at $pin min]
  set slack $before
  set count 0
  while {$slack < $::env(ECO_HOLD_TARGET) && $count < $::env(ECO_HOLD_CHAIN)} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
    incr buffers
    set slack [slack_at $pin min]
  }
  set setup [slack_at $pin max]
  puts [format "eco: hold %s: %.2f ps to %.2f ps with %d buffers, setup %.2f ps" $name $before $slack $count $setup]
  if {$setup < $::env(ECO_SETUP_FLOOR)} {
    error "eco: setup at $name fell to $setup ps, under $::env(ECO_SETUP_FLOOR) ps"
  }
  lappend repaired $pin
}
puts "eco: [llength $repaired] endpoints under $::env(ECO_HOLD_FLOOR) ps, $buffers hold buffers"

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
  if {[llength $moved] == $sinks} { error "eco: every sink of [$leaf getName] is over $::env(ECO_CLOCK_SPLIT) ps; a split cannot mend it" }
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
  puts [format "eco: leaf %s split: %s takes %d of its %d sinks at (%.2f, %.2f) um" [$leaf getName] [$copy getName] \
    [llength $moved] $sinks \
    [expr {[lindex [$copy getLocation] 0] / 1000.0}] [expr {[lindex [$copy getLocation] 1] / 1000.0}]]
}

# Report the estimate before routing
report_state "after the changes, before routing"

# Legalize the new cells; every other cell stays where it is
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]]} { $inst setPlacementStatus LOCKED }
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

# Hold every other signal net as special wiring for the router. Left regular, with its guide, each of them is
# ripped up and routed again in the router's first iteration, which on the slice grew past 27 GB as the full route
# had. Their own wires are detached meanwhile and attached again after the route; their guides are dropped, since
# the router rejects a guide on a special net. The path iterator leaves out the patches (RECT) that detailed
# routing added, so those come from a DEF of the same database.
set def $::env(OBJECTS_DIR)/6_0_eco_held.def
write_def $def
set patches {}
set channel [open $def]
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
  if {[regexp {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $channel
file delete $def
foreach name [dict keys $patches] {
  if {[$block findNet $name] eq "NULL"} { error "eco: net $name of the DEF's patches is not in the database" }
}

# Let the router also move the nets that pass over a new cell, within ECO_RELEASE_MARGIN, since they can keep
# its pins from access. Each bin of a 1 um grid lists the new cells' boxes that reach into it.
set margin [ord::microns_to_dbu $::env(ECO_RELEASE_MARGIN)]
set bin [ord::microns_to_dbu 1]
set near {}
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]]} continue
  set box [$inst getBBox]
  set reach [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
  lassign $reach x1 y1 x2 y2
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} { dict lappend near $x,$y $reach }
  }
}

proc crosses {x1 y1 x2 y2} {
  global near bin
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $near $x,$y]} continue
      foreach reach [dict get $near $x,$y] {
        lassign $reach a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
      }
    }
  }
  return 0
}

proc hold_net {net patches} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[crosses [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return {} }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend boxes [list $via {*}[$shape getViaXY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    if {[crosses $x1 $y1 $x2 $y2]} { return {} }
    lappend boxes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes { odb::dbSBox_create $special {*}$box NONE }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $wire $guides]
}

set held {}
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $rerouted} continue
  set patch_list [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  set kept [hold_net $net $patch_list]
  if {$kept eq ""} {
    odb::dbWire_destroy [$net getWire]
    incr released
  } else {
    dict set held $net $kept
  }
}
puts "eco: [dict size $held] nets held as special wiring; $released more near the new cells are routed again"

# Drop the stored pin access points, which the router's writer reads for pins on special nets, and crashes on
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

# Route the changed nets
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A pin next to a new cell can lose its access point, and the router then stops with DRT-1231 on a net that
# kept its wire. Route that net again too.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_arguments} message]} break
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {No access point for (\S+)/([^/\s]+)} $message -> cell pin]} {
    error $message
  }
  set net [[[$block findInst $cell] findITerm $pin] getNet]
  puts "eco: routing stopped on $cell/$pin; net [$net getName] is routed again"
  if {[dict exists $held $net]} {
    lassign [dict get $held $net] wire guides
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    odb::dbWire_destroy $wire
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    dict unset held $net
  }
}

# Give the held nets their wires back
dict for {net kept} $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  [lindex $kept 0] attach $net
}
if {![design_is_routed]} { error "eco: nets left unrouted" }

# Count what the router left
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_0_eco_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts "eco: $violations routing violations, $antennas antenna violations"

# Fill the rows again and write the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations || $antennas} { error "eco: the route is not clean" }

# Time the result on its own extracted wires, one corner a file as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
report_state "after routing, extracted"
foreach pin $repaired {
  set line "eco: hold [get_full_name $pin] after routing:"
  foreach corner $::env(CORNERS) { append line [format " %s %.2f ps" $corner [slack_at $pin min $corner]] }
  puts $line
}
foreach net [concat [dict values $leaves] [lmap copy $copies { get_nets -of_objects [get_pins [$copy getName]/Y] }]] {
  set line "eco: [get_full_name $net] sinks at $::env(ECO_CLOCK_CORNER), after routing (ps):"
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    append line [format " %.2f" [late_slew $pin $::env(ECO_CLOCK_CORNER)]]
  }
  puts $line
}
