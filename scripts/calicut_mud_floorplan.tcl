# Top floorplan: slice array, channels, strips and pin edges

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# Array geometry in um: a column pitch of 399 times 0.432 um keeps the slice pins on the M5 tracks and the
# slices on the site grid; the south row starts 20 rows up, and the channel between the rows is 37 rows tall.
set west_strip 24.192
set column_pitch 172.368
set south_row 5.4
set row_channel 9.99

# Find the eight slices by master and number them by the digits at the end of their names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mud_slice"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 7} {
    error "calicut_mud_floorplan: slice [$inst getName] carries no number from 0 to 7"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "calicut_mud_floorplan: found [dict size $slices] slices, expected 8"
}

# Place slice s in column s/2; even slices in the south row (R0), odd ones mirrored in the north row (MX),
# so that every slice's pin edge faces the channel between the rows
dict for {index inst} $slices {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$west_strip + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    set y $south_row
    set orientation R0
  } else {
    set y [expr {$south_row + $height + $row_channel}]
    set orientation MX
  }
  puts "calicut_mud_floorplan: [$inst getName] at ($x, $y) $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set slice_width [ord::dbu_to_microns [[[dict get $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[dict get $slices 0] getMaster] getHeight]]
set channel_ly [expr {$south_row + $slice_height}]
set channel_uy [expr {$channel_ly + $row_channel}]
set array_ux [expr {$west_strip + 3 * $column_pitch + $slice_width}]

# Group units by name into placement regions
proc region_for {name pattern box} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend members $inst }
  }
  if {![llength $members]} {
    error "calicut_mud_floorplan: no instance matches $pattern for region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "calicut_mud_floorplan: region $name holds [llength $members] instances"
}

# Put each column's bus stage under its slices' input pins (west half) and its merge node under
# their output pins (east half), in the channel between the rows
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$west_strip + $column * $column_pitch}]
  set middle [expr {$left + $slice_width / 2}]
  set right [expr {$left + $slice_width}]
  region_for bus_col$column "^u_bus_col$column\[./\]" [list $left $channel_ly $middle $channel_uy]
  region_for merge_col$column "^u_merge_col$column\[./\]" [list $middle $channel_ly $right $channel_uy]
}

# Put the last merge stage in the east strip
region_for merge_out {^u_merge_out[./]} [list $array_ux 0 $die_ux $die_uy]

# Place pins: feeds on the west edge, the LLR port on the east, everything else on the south
proc spread {names layer edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {[llength $names] > 1 ? ($high - $low) / ([llength $names] - 1) : 0}]
  set position $low
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set location [list $position 0] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.288} : {0.288 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary $names]
}

# Gather the feeds and the LLR port around the row channel's height, where the deskew's output and the merge
# output meet the channel. Spread over the whole edge, the feeds stretched the deskew from y = 40 to 283 um, and
# llr_ready's pin lay 170 um south of the merge output (run top-base-r14).
set channel_y [expr {$channel_ly + $row_channel / 2}]
proc centred {names layer edge centre pitch} {
  set half [expr {([llength $names] - 1) * $pitch / 2}]
  spread $names $layer $edge [expr {$centre - $half}] [expr {$centre + $half}]
}

set feeds {}
foreach feed {0 1 2 3} {
  lappend feeds {*}[ports feed${feed}_sample*] feed${feed}_valid feed${feed}_slot
}
centred $feeds M4 west $channel_y 0.864

# The LLR port in bit order from south to north, with its handshake in the middle
set llr_south [concat [ports llr_tag*] [lrange [ports llr_data*] 0 39]]
set llr_north [lrange [ports llr_data*] 40 end]
centred [concat $llr_south llr_valid llr_ready $llr_north] M4 east $channel_y 0.432

# AHB-Lite and the fabric clock under the west strip, where the configuration logic sits
set ahb [concat fab_clk fab_rst_n [ports ahb_h*]]
spread $ahb M5 south 1.0 [expr {$west_strip - 4.0}]

# core_clk at the foot of the middle vertical channel, the reset and top-level test ports beside it
set middle_channel [expr {$west_strip + 2 * $column_pitch - ($column_pitch - $slice_width) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle_channel 0] -pin_size {0.024 0.288} -force_to_die_boundary
set test {core_rst_n test_mode scan_en}
spread $test M5 south [expr {$middle_channel - 6.0}] [expr {$middle_channel - 2.0}]

# The top's own chains start in the west strip: chain 17 stays there with the fabric-domain logic, and
# chain 16 ends in the east strip with the last merge stage, so its output sits below the east strip
set west_chains {scan_in[16] scan_in[17] scan_out[17]}
spread $west_chains M5 south [expr {$west_strip - 3.0}] [expr {$west_strip - 1.0}]
place_pin -pin_name {scan_out[16]} -layer M5 -location [list [expr {$array_ux + 2.0}] 0] -pin_size {0.024 0.288} \
  -force_to_die_boundary

# Each slice chain's ports under the slice's own column: inputs below its west end, where the slice's
# scan_in pins are, and outputs below its east end, by its scan_out pins
for {set chain 0} {$chain < 16} {incr chain} {
  set left [expr {$west_strip + ($chain / 4) * $column_pitch}]
  set offset [expr {($chain % 4) * 1.0}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$left + 2.0 + $offset}] 0] \
    -pin_size {0.024 0.288} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$left + $slice_width - 2.0 - $offset}] 0] \
    -pin_size {0.024 0.288} -force_to_die_boundary
}

set placed 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "calicut_mud_floorplan: [expr {[llength [$block getBTerms]] - $placed}] pins left unplaced"
}
puts "calicut_mud_floorplan: $placed pins placed"
