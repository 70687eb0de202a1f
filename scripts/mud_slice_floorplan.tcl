# Slice floorplan: SRAM columns and pin edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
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

# Stack each buffer in a column flush with the south core edge
# The west column is mirrored so that the pins on the SRAM's left edge face the centre.
dict for {key inst} $srams {
  lassign [split $key ,] buffer slot
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$core_ly + $slot * $height}]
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
