# Slice floorplan: SRAM columns and pin edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set die [$block getDieArea]
set die_uy [ord::dbu_to_microns [$die yMax]]

# Find the six SRAMs by master and by buffer and word-slice in their names
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {buf([01])_sram([0-2])} [$inst getName] -> buffer slot]} {
    error "mud_slice_floorplan: SRAM [$inst getName] is named after no buffer and word slice"
  }
  if {[dict exists $srams $buffer,$slot]} {
    error "mud_slice_floorplan: two SRAMs for buffer $buffer slice $slot"
  }
  dict set srams $buffer,$slot $inst
}
if {[dict size $srams] != 6} {
  error "mud_slice_floorplan: found [dict size $srams] SRAMs, expected 6"
}

# The SRAM's signal pins are 24 nm squares on M4 at its edge. Each must sit on an M4 track, or the router
# reaches it only through a via to the one M5 track beside the edge, which all pins then share: 108 to 141
# shorts and spacing faults there after 59 detailed-route iterations (run slice-base-r7, SRAMs at y = 0.27).
# Find the lowest origin offset that puts the pins' centres on the M4 track grid.
proc sram_track_shift {block master} {
  set layer [[$block getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [list [expr {$origin - $centre}] $step]
      }
    }
  }
  error "mud_slice_floorplan: [$master getName] has no signal pin on M4"
}

# Stack each buffer in a column from the south core edge, each SRAM raised to the first origin that puts its pins
# on track. The west column is mirrored so that the pins on the SRAM's left edge face the centre; mirroring about
# the y axis keeps the pins' heights. SRAMs of a column stand SRAM_GAP apart: abutting, the upper one's lowest pin
# lay 48 nm above the lower one's M4 obstruction, and its wire there broke M4 spacing four times after detailed
# routing (run slice-base-r8).
set sram_gap [ord::microns_to_dbu $::env(SRAM_GAP)]
dict for {key inst} $srams {
  lassign [split $key ,] buffer slot
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  lassign [sram_track_shift $block $master] phase step
  set pitch [expr {(([$master getHeight] + $sram_gap + $step - 1) / $step) * $step}]
  set base [expr {[$core yMin] + $slot * $pitch}]
  set y_dbu [expr {$base + (($phase - $base) % $step + $step) % $step}]
  set y [ord::dbu_to_microns $y_dbu]
  if {$buffer == 0} {
    set x $core_lx
    set orientation MY
  } else {
    set x [expr {$core_ux - $width}]
    set orientation R0
  }
  puts "mud_slice_floorplan: [$inst getName] at ($x, $y) $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place every signal pin on the north edge from the pin plan
set plan [open $::env(SLICE_PIN_PLAN)]
set planned {}
while {[gets $plan line] >= 0} {
  lassign $line name direction x
  dict set planned $name [list $direction $x]
}
close $plan

foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned $name]} {
    error "mud_slice_floorplan: port $name is not in the pin plan"
  }
  lassign [dict get $planned $name] direction x
  if {[string tolower [$term getIoType]] ne $direction} {
    error "mud_slice_floorplan: port $name is [$term getIoType] but planned as $direction"
  }
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -pin_size {0.024 0.288} -force_to_die_boundary
  dict unset planned $name
}
if {[dict size $planned]} {
  error "mud_slice_floorplan: planned pins missing from the design: [dict keys $planned]"
}
puts "mud_slice_floorplan: [llength [$block getBTerms]] pins on the north edge"
