# Flow checks: constraints, macros and supplies

set block [ord::get_db_block]
set failures {}

# Check that every endpoint is constrained, once the scan chains are stitched
if {[info exists ::check_endpoints] && $::check_endpoints} {
  set report [file join $::env(REPORTS_DIR) check_setup.rpt]
  check_setup -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    lappend failures "unconstrained or unclocked endpoints, see $report"
  }
}

# Check that every macro is fixed inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on its net and every supply net reaches the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Unplace movable cells while the grid is checked, because cells off their rows read as unconnected until
# detailed placement; taps, end caps and macros stay and are checked.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} continue
  lappend movable $inst [$inst getPlacementStatus]
  $inst setPlacementStatus UNPLACED
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}
foreach {inst status} $movable {
  $inst setPlacementStatus $status
}

if {[llength $failures]} {
  foreach failure $failures { puts "flow_checks: FAIL $failure" }
  error "flow_checks: [llength $failures] failures"
}
puts "flow_checks: constraints, [llength $macros] macros and supplies pass"
