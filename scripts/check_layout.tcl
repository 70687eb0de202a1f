# Floorplan and scan targets

# LEVEL, ODB (a placed database) and FLOW_CONFIG (the level's floorplan.mk) come from the environment
set level $::env(LEVEL)
set failures 0
proc fail {message} {
  global failures
  puts "check_layout: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_layout: pass $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Targets by level: the slice's utilization counts cells, taps and macros over the core; the top's counts
# cells and taps over the core outside the slices, which the slices fill to 81% on their own.
if {$level eq "mud_slice"} {
  set utilization_max 56.0
  set count_macros 1
  set top_layer M6
  set chain_count 2
} elseif {$level eq "calicut_mud"} {
  set utilization_max 60.0
  set count_macros 0
  set top_layer M7
  set chain_count 2
} else {
  error "check_layout: unknown level $level"
}

puts "check_layout: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [expr {[$core dx]}]] * [um [$core dy]]}]

# Check utilization
set used 0.0
set available $core_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && !$count_macros} {
    set available [expr {$available - $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $available}]
if {$utilization > $utilization_max} {
  fail [format "utilization %.1f%% over %.1f%%" $utilization $utilization_max]
} else {
  pass [format "utilization %.1f%% (at most %.1f%%)" $utilization $utilization_max]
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
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$share > 25.0} {
  fail [format "SLVT share %.1f%% of %d cells, over 25%%" $share $cells]
} else {
  pass [format "SLVT share %.1f%% of %d cells (at most 25%%)" $share $cells]
}

# Check keep-outs: no standard cell has its centre on a macro, and no row runs under one
# Global placement may still let a cell's edge overlap a macro; legalization moves it off.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax]} {
      lappend intruders "[$inst getName] on [$macro getName]"
    }
  }
}
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr covered
    }
  }
}
if {[llength $intruders] || $covered} {
  fail "[llength $intruders] standard cells on macros ([lrange $intruders 0 2]), $covered rows under macros"
} else {
  pass "no standard cell or row on the [llength $macros] macros"
}

# Check macro places and orientations
if {$level eq "mud_slice"} {
  foreach macro $macros {
    if {![regexp {buf([01])_sram([0-2])} [$macro getName] -> buffer slot]} {
      fail "macro [$macro getName] is no slot-buffer SRAM"
      continue
    }
    set box [$macro getBBox]
    set expected [expr {$buffer == 0 ? "MY" : "R0"}]
    set edge_ok [expr {$buffer == 0 ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set height [$box getDY]
    set south_ok [expr {[$box yMin] == [$core yMin] + $slot * $height}]
    if {[$macro getOrient] ne $expected || !$edge_ok || !$south_ok} {
      fail "[$macro getName] is [$macro getOrient] at ([um [$box xMin]], [um [$box yMin]]), expected $expected flush with its column"
    } else {
      pass "[$macro getName] $expected in column $buffer, place $slot from the south edge"
    }
  }
  if {[llength $macros] != 6} { fail "[llength $macros] SRAMs, expected 6" }
} else {
  set rows {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "mud_slice"} {
      fail "macro [$macro getName] at the top is no slice"
      continue
    }
    regexp {(\d+)\D*$} [$macro getName] -> index
    set expected [expr {$index % 2 ? "MX" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      fail "[$macro getName] is [$macro getOrient], expected $expected"
    } else {
      pass "[$macro getName] $expected"
    }
    dict lappend rows [$macro getOrient] [$macro getBBox]
  }
  if {[llength $macros] != 8} { fail "[llength $macros] slices, expected 8" }
  # Channel between the rows and between the columns at most 10 um
  set south_top 0
  foreach box [dict get $rows R0] { set south_top [expr {max($south_top, [$box yMax])}] }
  set north_bottom [$die yMax]
  foreach box [dict get $rows MX] { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
  set channel [um [expr {$north_bottom - $south_top}]]
  set lefts [lsort -integer [lmap box [dict get $rows R0] {$box xMin}]]
  set width [[lindex [dict get $rows R0] 0] getDX]
  set widest 0
  foreach a [lrange $lefts 0 end-1] b [lrange $lefts 1 end] {
    set widest [expr {max($widest, $b - $a - $width)}]
  }
  if {$channel > 10.0 || [um $widest] > 10.0} {
    fail "channels of $channel um between rows and [um $widest] um between columns, over 10 um"
  } else {
    pass "channels of $channel um between rows and [um $widest] um between columns"
  }
}

# Check pin sides
set sides {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "port [$term getName] has no pin"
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
  } else {
    set side east
  }
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$level eq "mud_slice"} {
    if {$name eq "core_clk"} {
      set wanted [expr {abs($x - $middle) < 2000 ? "north" : "off-centre"}]
    } elseif {$direction eq "input"} {
      set wanted [expr {$x < $middle ? "north" : "east half"}]
    } else {
      set wanted [expr {$x > $middle ? "north" : "west half"}]
    }
    set want_layer M5
  } else {
    if {[string match feed* $name]} {
      set wanted west
      set want_layer M4
    } elseif {[string match llr_* $name]} {
      set wanted east
      set want_layer M4
    } else {
      set wanted south
      set want_layer M5
    }
  }
  if {$side ne $wanted || $layer ne $want_layer} {
    fail "port $name is on the $side edge on $layer, planned $wanted on $want_layer"
  }
  dict incr sides $side
}
pass "pin sides: $sides"

# Check scan chains: walk each from its scan input through SI pins to its scan output
source flow/scan_trace.tcl
set scan_flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set scan_flops [$inst getName] 0
    dict set domain_of [$inst getName] [clock_source [$inst findITerm CLK]]
  }
  if {[string match DFFH* $cell]} { fail "flop [$inst getName] is not a scan flop" }
}
# The next flop of a chain or its scan output from a net, through buffers and inverters that repair put in
proc next_in_chain {net out_port depth} {
  if {$net eq "NULL" || $depth > 6} { return {none {}} }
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

set chains 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  set length 0
  set seen {}
  while {1} {
    lassign [next_in_chain $net "scan_out\[$index\]" 0] kind hop
    if {$kind ne "flop"} break
    if {[dict exists $seen [$hop getName]]} {
      fail "chain $index loops at [$hop getName]"
      break
    }
    dict set seen [$hop getName] 1
    dict set scan_flops [$hop getName] 1
    incr length
    set net [[$hop findITerm QN] getNet]
  }
  if {!$length} {
    if {$level eq "mud_slice" || $index >= 16} { fail "chain $index holds no flop" }
    continue
  }
  set last [$block findInst [lindex [dict keys $seen] end]]
  set domains [lsort -unique [lmap name [dict keys $seen] {dict get $domain_of $name}]]
  if {$kind ne "port"} {
    fail "chain $index ends on [$last getName], not on scan_out\[$index\]"
  } elseif {[llength $domains] != 1} {
    fail "chain $index mixes the clock domains $domains"
  } elseif {[first_stage $last [lindex $domains 0] $domain_of]} {
    fail "chain $index ends on [$last getName], the first stage of a synchronizer"
  } else {
    pass "chain $index holds $length flops of [lindex $domains 0]"
  }
  incr chains
}
if {$chains != $chain_count} { fail "$chains chains stitched, expected $chain_count" }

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
if {$level eq "calicut_mud"} {
  set joined 0
  for {set chain 0} {$chain < 16} {incr chain} {
    foreach {port direction} [list scan_in\[$chain\] in scan_out\[$chain\] out] {
      set found [slice_pin_on [[$block findBTerm $port] getNet] $direction 0]
      set wanted "[expr {$direction eq "in" ? "scan_in" : "scan_out"}]\[[expr {$chain % 2}]\]"
      if {$found eq ""} {
        fail "$port reaches no slice"
        continue
      }
      lassign $found inst pin
      regexp {(\d+)\D*$} [$inst getName] -> index
      if {$index != $chain / 2 || $pin ne $wanted} {
        fail "$port reaches [$inst getName]/$pin, expected slice [expr {$chain / 2}] $wanted"
      } else {
        incr joined
      }
    }
  }
  pass "$joined of 32 slice scan ports on their chains"
}
set loose [llength [lmap {name used} $scan_flops {if {$used} continue; set name}]]
if {$loose} { fail "$loose scan flops in no chain" }

# Check routing layers in the flow's settings
set config [open $::env(FLOW_CONFIG)]
set text [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer] || $max_layer ne $top_layer} {
  fail "flow's top routing layer is [expr {[info exists max_layer] ? $max_layer : "unset"}], planned $top_layer"
} else {
  pass "routing up to $max_layer"
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: all targets met"
