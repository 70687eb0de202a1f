# Floorplan, scan and routing targets

# LEVEL, ODB, PLACED_ODB, FLOW_CONFIG and REV come from the environment. STAGE=place asks for the placement
# targets alone; otherwise a database without routing fails the routing targets.
set level $::env(LEVEL)
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : ""}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
if {$stage ni {place route}} {
  error "check_layout: STAGE is $stage, not place or route"
}
set failures 0

# Print one line a target: its figure, then the first few misses if there are any
proc verdict {target figure misses} {
  global failures
  if {[llength $misses]} {
    set count [expr {[llength $misses] == 1 ? "1 miss" : "[llength $misses] misses"}]
    puts "check_layout: FAIL $target: $figure; $count: [join [lrange $misses 0 3] {; }]"
    incr failures
  } else {
    puts "check_layout: pass $target: $figure"
  }
}
proc not_run {target reason} {
  global failures stage
  if {$stage eq "place"} {
    puts "check_layout: skip $target: not run: $reason (STAGE=place)"
  } else {
    puts "check_layout: FAIL $target: not run: $reason"
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Targets by level: the slice's utilization counts cells, taps and macros over the core; the top's counts
# cells and taps over the core outside the slices, which the slices fill to 81% on their own.
if {$level eq "mud_slice"} {
  set count_macros 1
  set top_layer M6
  set supply_layer M6
  set chain_count 2
} elseif {$level eq "calicut_mud"} {
  set count_macros 0
  set top_layer M7
  set supply_layer M9
  set chain_count 2
} else {
  error "check_layout: unknown level $level"
}

puts "check_layout: reading $::env(ODB) ($level, REV $revision, STAGE $stage)"
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check utilization on the placed database
# The band budgets the cells after scan insertion and placement repair (3_place.odb), so the placed
# database beside a routed ODB is held to it. The clock tree and hold buffers count only in ODB's own figure,
# which is printed as information.
# The base revision must sit near 52% (taken as 50% to 54%), so that the final revision's 8% more cells
# reach at most 56% in the same outline.
proc utilization_of {block count_macros} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set available [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] && !$count_macros} {
      set available [expr {$available - $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  return [list [expr {100.0 * $used / $available}] $available]
}

if {![info exists ::env(PLACED_ODB)]} {
  error "check_layout: PLACED_ODB is not set"
}
set placed_odb $::env(PLACED_ODB)
set misses {}
set beside ""
lassign [utilization_of $block $count_macros] utilization available
if {[file normalize $placed_odb] ne [file normalize $::env(ODB)]} {
  set beside [format "; %.1f%% in %s, not held" $utilization [file tail $::env(ODB)]]
  if {[file exists $placed_odb]} {
    puts "check_layout: reading $placed_odb for utilization"
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set placed_block [[$placed_db getChip] getBlock]
    lassign [utilization_of $placed_block $count_macros] utilization available
    set placed_core [$placed_block getCoreArea]
    set sides {xMin yMin xMax yMax}
    if {[lmap side $sides {$placed_core $side}] ne [lmap side $sides {$core $side}]} {
      lappend misses "the core of [file tail $placed_odb] differs from that of [file tail $::env(ODB)]"
    }
    odb::dbDatabase_destroy $placed_db
  } else {
    lappend misses "no placed database $placed_odb"
  }
}
set figure [format "%.1f%% of %.0f um2" $utilization $available]
if {$level eq "mud_slice"} { append figure " for $revision" }
append figure " in [file tail $placed_odb]"
if {![file exists $placed_odb]} { set figure "not run" }
if {$level eq "calicut_mud"} {
  lassign {0.0 60.0} low high
} elseif {$revision eq "base"} {
  lassign {50.0 54.0} low high
} elseif {$revision eq "final"} {
  lassign {0.0 56.0} low high
} else {
  lassign {0.0 0.0} low high
}
set range [expr {$low > 0.0 ? [format "%.0f%% to %.0f%%" $low $high] : [format "at most %.0f%%" $high]}]
if {[llength $misses]} {
  verdict utilization $figure$beside $misses
} elseif {$high == 0.0} {
  verdict utilization $figure$beside [list "REV is '$revision', not base or final"]
} elseif {$utilization < $low || $utilization > $high} {
  verdict utilization $figure$beside [list [expr {$utilization > $high ? "over $high%" : "under $low%"}]]
} else {
  verdict utilization "$figure ($range)$beside" {}
}

# Check the SLVT share: at most a quarter of the standard cells, taps and fill aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set figure [format "%.1f%% (%d of %d cells, at most 25%%)" $share $slvt $cells]
verdict "SLVT share" $figure [expr {$share > 25.0 || !$cells ? [list "over 25%"] : {}}]

# Check keep-outs: no standard cell has its centre on a macro, and no row runs under one
# Global placement may still let a cell's edge overlap a macro; legalization moves it off.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set misses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
      lappend misses "[$inst getName] on [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      lappend misses "row [$row getName] under [$macro getName]"
    }
  }
}
verdict keep-outs "no standard cell or row on the [llength $macros] macros" $misses

# Check macro places and orientations
set misses {}
if {$level eq "mud_slice"} {
  set config [open $::env(FLOW_CONFIG)]
  if {![regexp -line {^export SRAM_GAP\s*=\s*(\S+)} [read $config] -> gap_um]} {
    error "check_layout: $::env(FLOW_CONFIG) sets no SRAM_GAP"
  }
  close $config
  set sram_gap [ord::microns_to_dbu $gap_um]
  foreach macro $macros {
    if {![regexp {buf([01])_sram([0-2])} [$macro getName] -> buffer slot]} {
      lappend misses "[$macro getName] is no slot-buffer SRAM"
      continue
    }
    set box [$macro getBBox]
    set expected [expr {$buffer == 0 ? "MY" : "R0"}]
    set edge_ok [expr {$buffer == 0 ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    # Stacked from the south core edge SRAM_GAP apart, each raised by less than one M4 track pitch to put its
    # pins on track
    set m4_step [lindex [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] 2]
    set pitch [expr {(([$box getDY] + $sram_gap + $m4_step - 1) / $m4_step) * $m4_step}]
    set rise [expr {[$box yMin] - ([$core yMin] + $slot * $pitch)}]
    set south_ok [expr {$rise >= 0 && $rise < $m4_step}]
    if {[$macro getOrient] ne $expected || !$edge_ok || !$south_ok} {
      lappend misses "[$macro getName] is [$macro getOrient] at ([um [$box xMin]], [um [$box yMin]]), expected $expected flush with its column"
    }
  }
  if {[llength $macros] != 6} { lappend misses "[llength $macros] SRAMs, expected 6" }
  verdict "macro places" "[llength $macros] SRAMs, buffer 0 MY on the west core edge, buffer 1 R0 on the east" $misses

  # Every SRAM signal pin on M4 has its centre on an M4 track, so that the router reaches it on M4
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set tracks {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend tracks [$grid getGridPatternY $i] }
  set misses {}
  set pins 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      # The SRAM's signal pins are single M4 squares, so the terminal's box is the pin's, in block coordinates
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_track 0
      foreach pattern $tracks {
        lassign $pattern origin count step
        if {($centre - $origin) % $step == 0 && $centre >= $origin && $centre <= $origin + ($count - 1) * $step} {
          set on_track 1
        }
      }
      incr pins
      if {!$on_track} { lappend misses "[$macro getName]/[[$iterm getMTerm] getName] at y [um $centre]" }
    }
  }
  verdict "SRAM pins on track" "$pins M4 pins" $misses
} else {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "mud_slice" || ![regexp {(\d+)\D*$} [$macro getName] -> index]} {
      lappend misses "[$macro getName] is no numbered slice"
      continue
    }
    dict set slices $index $macro
    set expected [expr {$index % 2 ? "MX" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend misses "[$macro getName] is [$macro getOrient], expected $expected"
    }
  }
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    lappend misses "slices [lsort -integer [dict keys $slices]], expected 0 to 7"
  }
  verdict "macro places" "[dict size $slices] slices, even ones R0 in the south row, odd ones MX in the north row" $misses
}

# Check the channels between the placed slices: each column's slice pair across the horizontal channel,
# and each pair of neighbours in a row across a vertical channel
if {$level eq "calicut_mud"} {
  set misses {}
  set horizontal {}
  set vertical {}
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    lappend misses "the slice array is incomplete"
  } else {
    for {set column 0} {$column < 4} {incr column} {
      set south [[dict get $slices [expr {2 * $column}]] getBBox]
      set north [[dict get $slices [expr {2 * $column + 1}]] getBBox]
      lappend horizontal [um [expr {[$north yMin] - [$south yMax]}]]
      if {[$north xMin] != [$south xMin]} {
        lappend misses "column $column is offset by [um [expr {[$north xMin] - [$south xMin]}]] um between its rows"
      }
    }
    foreach row {0 1} {
      for {set column 0} {$column < 3} {incr column} {
        set west [[dict get $slices [expr {2 * $column + $row}]] getBBox]
        set east [[dict get $slices [expr {2 * $column + 2 + $row}]] getBBox]
        lappend vertical [um [expr {[$east xMin] - [$west xMax]}]]
      }
    }
    foreach width $horizontal column {0 1 2 3} {
      if {$width <= 0.0 || $width > 10.0} { lappend misses "horizontal channel at column $column is $width um" }
    }
    foreach width $vertical pair {0/2 2/4 4/6 1/3 3/5 5/7} {
      if {$width <= 0.0 || $width > 10.0} { lappend misses "vertical channel between slices $pair is $width um" }
    }
  }
  set figure "horizontal [join $horizontal {, }] um, vertical [join $vertical {, }] um (at most 10 um)"
  verdict channels $figure $misses

  # Check the aspect ratio: about 2:1, taken as 1.8 to 2.2
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set figure [format "%.3f (%.3f x %.3f um, 1.8 to 2.2)" $ratio [um [$die dx]] [um [$die dy]]]
  verdict "aspect ratio" $figure [expr {$ratio < 1.8 || $ratio > 2.2 ? [list "outside 1.8 to 2.2"] : {}}]
}

# Check pin edges and layers
# Slice: every signal pin on the north edge on M5, inputs in its west half, outputs in its east half and
# core_clk within 2 um of the middle. Top: feeds west and the LLR port east on M4, the rest south on M5.
set misses {}
set sides {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend misses "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} {
    set side north
  } elseif {$y <= [$die yMin] + 1000} {
    set side south
  } elseif {$x <= [$die xMin] + 1000} {
    set side west
  } elseif {$x >= [$die xMax] - 1000} {
    set side east
  } else {
    set side inside
  }
  dict incr sides $side
  if {$level eq "mud_slice"} {
    lassign {north M5} want_side want_layer
    set direction [string tolower [$term getIoType]]
    if {$name eq "core_clk"} {
      if {abs($x - $middle) > 2000} { lappend misses "core_clk is [um [expr {$x - $middle}]] um off the middle" }
    } elseif {$direction eq "input" && $x >= $middle} {
      lappend misses "input $name is in the east half"
    } elseif {$direction ne "input" && $x <= $middle} {
      lappend misses "$direction $name is in the west half"
    }
  } elseif {[string match feed* $name]} {
    lassign {west M4} want_side want_layer
  } elseif {[string match llr_* $name]} {
    lassign {east M4} want_side want_layer
  } else {
    lassign {south M5} want_side want_layer
  }
  if {$side ne $want_side || $layer ne $want_layer} {
    lappend misses "$name is on the $side edge on $layer, planned $want_side on $want_layer"
  }
}
verdict "pin edges" "[tcl::mathop::+ {*}[dict values $sides]] pins: $sides" $misses

# Check scan chains: walk each from its scan input through SI pins to its scan output
source flow/scan_trace.tcl
set misses {}
set scan_flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set scan_flops [$inst getName] 0
    dict set domain_of [$inst getName] [clock_source [$inst findITerm CLK]]
  }
  if {[string match DFFH* $cell]} { lappend misses "flop [$inst getName] is not a scan flop" }
}
# The next flop of a chain or its scan output from a net, through buffers and inverters that repair put in.
# Hold repair strung nine buffers on one hop of the top's chain 16 in run top-base-r13, so the walk goes 64 deep.
proc next_in_chain {net out_port depth} {
  if {$net eq "NULL" || $depth > 64} { return {none {}} }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} { return {port {}} }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] $out_port [expr {$depth + 1}]]
      if {[lindex $found 0] ne "none"} { return $found }
    }
  }
  return {none {}}
}

set chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  set length 0
  set seen {}
  while {1} {
    lassign [next_in_chain $net "scan_out\[$index\]" 0] kind hop
    if {$kind ne "flop"} break
    if {[dict exists $seen [$hop getName]]} {
      lappend misses "chain $index loops at [$hop getName]"
      break
    }
    dict set seen [$hop getName] 1
    dict set scan_flops [$hop getName] 1
    incr length
    set net [[$hop findITerm QN] getNet]
  }
  if {!$length} {
    if {$level eq "mud_slice" || $index >= 16} { lappend misses "chain $index holds no flop" }
    continue
  }
  set last [$block findInst [lindex [dict keys $seen] end]]
  set domains [lsort -unique [lmap name [dict keys $seen] {dict get $domain_of $name}]]
  if {$kind ne "port"} {
    lappend misses "chain $index ends on [$last getName], not on scan_out\[$index\]"
  } elseif {[llength $domains] != 1} {
    lappend misses "chain $index mixes the clock domains $domains"
  } elseif {[first_stage $last [lindex $domains 0] $domain_of]} {
    lappend misses "chain $index ends on [$last getName], the first stage of a synchronizer"
  }
  dict set chains $index "$length of [join $domains /]"
}
if {[dict size $chains] != $chain_count} {
  lappend misses "[dict size $chains] chains stitched, expected $chain_count"
}

# At the top, chain C of slice S must run from scan_in[2S+C] to scan_out[2S+C], through buffers at most
proc slice_pin_on {net direction depth} {
  if {$net eq "NULL" || $depth > 6} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "mud_slice" && [$iterm isOutputSignal] == ($direction eq "out")} {
      return [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {$direction eq "in" && [[$iterm getMTerm] getName] eq "A"} {
      set found [slice_pin_on [[$inst findITerm Y] getNet] $direction [expr {$depth + 1}]]
    } elseif {$direction eq "out" && [[$iterm getMTerm] getName] eq "Y"} {
      set found [slice_pin_on [[$inst findITerm A] getNet] $direction [expr {$depth + 1}]]
    } else {
      continue
    }
    if {$found ne ""} { return $found }
  }
  return ""
}
set joined 0
if {$level eq "calicut_mud"} {
  for {set chain 0} {$chain < 16} {incr chain} {
    foreach {port direction} [list scan_in\[$chain\] in scan_out\[$chain\] out] {
      set term [$block findBTerm $port]
      if {$term eq "NULL"} {
        lappend misses "no port $port"
        continue
      }
      set found [slice_pin_on [$term getNet] $direction 0]
      set wanted "[expr {$direction eq "in" ? "scan_in" : "scan_out"}]\[[expr {$chain % 2}]\]"
      if {$found eq ""} {
        lappend misses "$port reaches no slice"
        continue
      }
      lassign $found inst pin
      regexp {(\d+)\D*$} [$inst getName] -> index
      if {$index != $chain / 2 || $pin ne $wanted} {
        lappend misses "$port reaches [$inst getName]/$pin, expected slice [expr {$chain / 2}] $wanted"
      } else {
        incr joined
      }
    }
  }
}
set loose [llength [lmap {name used} $scan_flops {if {$used} continue; set name}]]
if {$loose} { lappend misses "$loose scan flops in no chain" }
set figure [join [lmap {index text} $chains {set text "chain $index $text"}] {, }]
if {![dict size $chains]} { set figure "no chain" }
if {$level eq "calicut_mud"} { append figure ", $joined of 32 slice scan ports on their chains" }
verdict "scan chains" $figure $misses

# Check clock gates: every ICG's test enable comes from the scan_en port, through buffers at most
# Buffers only, so the depth limit just stops a loop: repair_design has strung scan_en through 20 buffers
proc from_port {net port depth} {
  if {$net eq "NULL" || $depth > 64} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    return [from_port [[$inst findITerm A] getNet] $port [expr {$depth + 1}]]
  }
  return 0
}
set misses {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {![from_port [[$inst findITerm SE] getNet] scan_en 0]} {
    lappend misses "[$inst getName]/SE is not driven from scan_en"
  }
}
if {!$gates} { lappend misses "no clock gate found" }
verdict "clock gates" "$gates ICG cells, test enable on scan_en" $misses

# Check the top routing layer in the flow's settings
set config [open $::env(FLOW_CONFIG)]
set text [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer]} {
  set max_layer unset
}
verdict "routing layer setting" "MAX_ROUTING_LAYER $max_layer (planned $top_layer)" \
  [expr {$max_layer ne $top_layer ? [list "$max_layer is not $top_layer"] : {}}]

# Check the layers of the routed wires: signal wires up to the level's top layer, supply wires up to its
# supply layer, so that at the top only power and ground reach M8 and M9
set tech [[ord::get_db] getTech]
set signal_limit [[$tech findLayer $top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $supply_layer] getRoutingLevel]
proc via_top {via} {
  return [[$via getTopLayer] getRoutingLevel]
}
set decoder [odb::dbWireDecoder]
set routed 0
set highest {signal 0 supply 0}
set misses {}
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set levels {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend levels [via_top [$decoder getTechVia]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend levels [via_top [$decoder getVia]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechVia] ne "NULL"} {
        lappend levels [via_top [$box getTechVia]]
      } elseif {[$box getBlockVia] ne "NULL"} {
        lappend levels [via_top [$box getBlockVia]]
      } else {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  if {![llength $levels]} continue
  set level_max [tcl::mathfunc::max {*}$levels]
  dict set highest $kind [expr {max([dict get $highest $kind], $level_max)}]
  if {$level_max > ($kind eq "signal" ? $signal_limit : $supply_limit)} {
    lappend misses "$kind net [$net getName] reaches M$level_max"
  }
}
set figure "$routed routed nets, signal wires up to M[dict get $highest signal] (at most $top_layer),"
append figure " supply up to M[dict get $highest supply] (at most $supply_layer)"
if {!$routed && ![llength $misses]} {
  not_run "routed layers" "no routing (supply up to M[dict get $highest supply], at most $supply_layer)"
} else {
  verdict "routed layers" $figure $misses
}

if {$failures} {
  puts "check_layout: $failures targets missed"
  exit 1
}
puts "check_layout: all targets met"
