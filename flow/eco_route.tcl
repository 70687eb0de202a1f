# Engineering change: detailed route of the changed database. ECO_ROUTE_MODE=full routes every signal net again
# from its global route; ECO_ROUTE_MODE=route routes only the changed nets and those near the new cells, holding
# the others; ECO_ROUTE_MODE=clean is a cleaning pass on a routed change of the second kind.
#
# The router checks no corner spacing between the nets that it routes and the held ones, which it reads as special
# wiring: on slice r12 the first route left 241 such faults, each between one routed and one held net, and reported
# none. A cleaning pass therefore reads the routed change, checks the whole layout with the router's own checker,
# and routes again every net in a fault, holding all the others, the change's new wires among them. It writes in
# 6_0_eco_clean.txt how many faults it found before routing; a pass that finds none changes nothing. On slice r12
# the cleaning did not converge (runs/slice-base-eco.rst), so the slice's change is routed in full, as the flow's
# own route stage does, on the guides of the incremental global route that the change left.

source $::env(SCRIPTS_DIR)/util.tcl
set mode [expr {[info exists ::env(ECO_ROUTE_MODE)] ? $::env(ECO_ROUTE_MODE) : "route"}]
if {$mode eq "route"} {
  read_db $::env(RESULTS_DIR)/6_0_eco.odb
  source $::env(RESULTS_DIR)/6_0_eco.tcl
  set release_file $::env(RESULTS_DIR)/6_0_eco_release.tcl
} elseif {$mode eq "full"} {
  read_db $::env(RESULTS_DIR)/6_0_eco.odb
} elseif {$mode eq "clean"} {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  set eco_new_cells {}
  set eco_rerouted {}
  set release_file $::env(RESULTS_DIR)/6_0_eco_clean_release.tcl
} else {
  error "eco: ECO_ROUTE_MODE is $mode, not full, route or clean"
}
set block [ord::get_db_block]

# Full route: every signal net's wires go, its guides stay, and the router routes the whole layout as the flow's
# route stage does, antenna repair included
proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
proc route_arguments {report} {
  set arguments [list -output_drc $report -verbose 1 -drc_report_iter_step 5]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}
if {$mode eq "full"} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] connected nets have no global route ([join [lrange $unguided 0 9] {, }])"
  }
  puts "eco: the wires of $destroyed nets removed; every signal net is routed again from its guides"
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
  set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  file delete $report
  set arguments [route_arguments $report]
  detailed_route {*}$arguments
  set repairs 0
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$arguments
      incr repairs
    }
  }
  if {![design_is_routed]} { error "eco: nets left unrouted" }
  set violations [count_violations $report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
  puts "eco: $violations routing violations, $antennas antenna violations after $repairs antenna repairs"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {$violations || $antennas} { error "eco: the route is not clean" }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Nets that an earlier attempt left in a violation, which this one routes again too
set eco_release {}
if {[file exists $release_file]} { source $release_file }

# Signal nets named in a fault of the router or its checker
proc fault_nets {sources} {
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: net $name of a fault report is not in the database" }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend names $name }
  }
  return [lsort -unique $names]
}

# Faults of a report, as lists of kind, sources and box
proc faults_of {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)}
  return [lmap {-> kind sources box} [regexp -all -inline $pattern $text] { list $kind $sources $box }]
}

# Cleaning: check the routed change, and route again the nets in its faults
if {$mode eq "clean"} {
  set count_file $::env(RESULTS_DIR)/6_0_eco_clean.txt
  remove_fillers
  # The nets that the change routed: new ones, and those whose wires differ from the source database's. Only a
  # fault that touches one of them is the change's; the others lie in wires that the change kept as they were.
  set source [odb::dbDatabase_create]
  odb::read_db $source $::env(ECO_SOURCE_DB)
  set source_block [[$source getChip] getBlock]
  proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set key {}
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend key [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    return $key
  }
  # (the change gave the source's escaped slashes plain ones)
  set source_keys {}
  foreach net [$source_block getNets] { dict set source_keys [regsub -all {\\/} [$net getName] /] [wire_key $net] }
  odb::dbDatabase_destroy $source
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $source_keys $name] || [dict get $source_keys $name] ne [wire_key $net]} {
      dict set routed $name 1
    }
  }
  puts "eco: [dict size $routed] nets routed by the change"

  # The checker takes the die in vertical strips: over the whole slice at once it grew past 32 GB
  set die [$block getDieArea]
  set strips $::env(ECO_CHECK_STRIPS)
  set kinds {}
  set kept 0
  set found {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set x1 [expr {[$die xMin] + $strip * [$die dx] / $strips}]
    set x2 [expr {[$die xMin] + ($strip + 1) * [$die dx] / $strips}]
    set check $::env(REPORTS_DIR)/6_0_eco_check_$strip.rpt
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $check -marker_name eco_check_$strip
    foreach fault [faults_of $check] {
      lassign $fault kind sources box
      set names [fault_nets $sources]
      if {![llength [lmap name $names { if {[dict exists $routed $name]} { set name } else continue }]]} {
        incr kept
        continue
      }
      dict incr kinds $kind
      lappend found $fault
      set eco_release [lsort -unique [concat $eco_release $names]]
    }
  }
  set faults [llength $found]
  puts "eco: the router's checker finds $faults faults on nets that the change routed: $kinds;\
    $kept more lie in wires that it kept"
  foreach fault [lrange $found 0 19] { puts "eco:   [join $fault {, }]" }
  set channel [open $count_file w]
  puts $channel $faults
  close $channel
  if {$faults == 0} { exit }
  puts "eco: [llength $eco_release] nets in those faults are routed again"
}

# Hold every other signal net as special wiring for the router. Left regular, with its guide, each of them is
# ripped up and routed again in the router's first iteration, which on the slice grew past 27 GB as the full
# route had. Their own wires are detached meanwhile and attached again after the route. Their guides are kept
# aside until then, since the router rejects a guide on a special net. The path iterator leaves out the patches
# (RECT) that detailed routing added, so those come from a DEF of the same database.
set def $::env(OBJECTS_DIR)/6_0_eco_held.def
write_def $def
set patches {}
set channel [open $def]
set net_name ""
set pattern {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)[^)]*\) }
append pattern {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
  if {[regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $net_name \
      [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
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
foreach name $eco_new_cells {
  set box [[$block findInst $name] getBBox]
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

# Hold the nets, or route again those near the new cells and those listed by an earlier attempt
set held {}
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $eco_rerouted} continue
  set patch_list [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  set kept [expr {[$net getName] in $eco_release ? {} : [hold_net $net $patch_list]}]
  if {$kept eq ""} {
    odb::dbWire_destroy [$net getWire]
    incr released
  } else {
    dict set held $net $kept
  }
}
puts "eco: [dict size $held] nets held as special wiring; $released more, near the new cells or left in a violation\
  before, are routed again"

# Drop the stored pin access points, which the router's writer reads for pins on special nets, and crashes on
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

# Route the changed nets
set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_arguments [list -output_drc $report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0

# A held net in a violation that the router leaves, or on a pin that lost its access point (DRT-1231), is listed
# for the next attempt, which the Makefile starts in a new session: the router's memory stays with its session.
file delete $report
set failed [catch {detailed_route {*}$route_arguments} message]
set names {}
if {$failed} {
  if {![regexp {No access point for (\S+)/([^/\s]+)} $message -> cell pin]} { error $message }
  lappend names [[[[$block findInst $cell] findITerm $pin] getNet] getName]
  puts "eco: routing stopped: $message"
} elseif {[file exists $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)}
  foreach {-> kind sources box} [regexp -all -inline $pattern $text] {
    puts "eco: left in violation: $kind, $sources, $box"
  }
  set names [fault_nets $text]
}
set back {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $held $net]} { lappend back $name }
}
if {[llength $back]} {
  set channel [open $release_file w]
  puts $channel [list set eco_release [concat $eco_release $back]]
  close $channel
  error "eco: [llength $back] held nets in a violation or without pin access ([join $back {, }]); the next attempt\
    routes them again"
}
if {$failed} { error $message }

# Give the held nets their wires and guides back
dict for {net kept} $held {
  lassign $kept wire guides
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
}
if {![design_is_routed]} { error "eco: nets left unrouted" }

# Count what the router left
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts "eco: $violations routing violations, $antennas antenna violations"

# Fill the rows again and write the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {$violations || $antennas} { error "eco: the route is not clean" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$mode eq "clean"} { file delete $release_file }
