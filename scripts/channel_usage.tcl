# Channel use per layer at the top

# Read the placed top named by ODB; reports go to OUT
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route globally as the flow does: M2 to M7, capacity reduced by a quarter
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $::env(OUT)
set guides [file join $::env(OUT) channel.guide]
global_route -guide_file $guides -congestion_report_file [file join $::env(OUT) congestion.rpt] -allow_congestion -verbose

# Find the horizontal channel between the slice rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mud_slice"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend columns [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set columns [lsort -integer -index 0 $columns]
set height [expr {$north_bottom - $south_top}]
puts "channel_usage: channel from [ord::dbu_to_microns $south_top] to [ord::dbu_to_microns $north_bottom] um"

# Count the nets whose guides cross a cut at the middle of each column, per horizontal layer
set cuts [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
set crossing {}
set channel [open $guides]
set net ""
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net [lindex $fields 0]
  } elseif {[llength $fields] == 5} {
    lassign $fields xl yl xh yh layer
    if {$yh <= $south_top || $yl >= $north_bottom} continue
    foreach cut $cuts index [lsearch -all $cuts *] {
      if {$xl < $cut && $xh > $cut} { dict set crossing $index $layer $net 1 }
    }
  }
}
close $channel

# Report the use against the channel's tracks on each layer, less the router's quarter
set report [open [file join $::env(OUT) channel_usage.txt] w]
set header "column  layer  nets  tracks  use"
puts $header
puts $report $header
foreach cut $cuts index [lsearch -all $cuts *] {
  foreach layer_name {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set inside 0
    foreach y [$grid getGridY] {
      if {$y > $south_top && $y < $north_bottom} { incr inside }
    }
    set tracks [expr {int(0.75 * $inside)}]
    set nets 0
    if {[dict exists $crossing $index $layer_name]} { set nets [dict size [dict get $crossing $index $layer_name]] }
    set line [format "%6d  %5s  %4d  %6d  %3.0f%%" $index $layer_name $nets $tracks [expr {100.0 * $nets / $tracks}]]
    puts $line
    puts $report $line
  }
}
close $report
