# After the clock tree

# Hang each SRAM clock pin on the nearest leaf net of the register tree
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] isCore] && [[[$load getInst] getMaster] isSequential]} {
        lappend leaves [list $net {*}[$inst getLocation]]
        break
      }
    }
  }
}

# A leaf serves an SRAM only if buffers alone lead up to the SRAM's own clock net, with no clock gate between
proc feeds_from {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The held clock pins are the SRAMs': the top's slices hang on the spine already
foreach entry $::held_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {![feeds_from $net $root]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $root }
  $pin connect $best
  puts "cts_post: [[$pin getInst] getName]/clk on [$best getName]"
}

# Read the constraints again, with port budgets taken from the built tree. The parasitics come first: the SDC
# picks the register nearest the mean arrival as each port's reference, and without wires it picked one 245 ps
# later than the mean at SS (run top-base-r11).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair hold into the SRAMs with 20 ps over the clock's 8 ps. With the plain margin, 16 paths into the SRAMs'
# write data read +5 ps in the flow and -12.0 ps at FF in sign-off's extracted timing (run slice-base-r8).
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams]} {
  set_clock_uncertainty -hold 28 [get_pins -of_objects $srams -filter "name == clk"]
}

# Give two flop groups of the slice more hold margin than the flow's. Their paths launch on the free register tree
# and capture on a gated branch, which the global-route estimate puts less late, so that it read them up to
# 23.1 ps (u_corr/samples) and 8.4 ps (u_qr's third gap reciprocal) better than sign-off in slice r12
# (runs/slice-base-margins.rst). The figures are the clock's 8 ps with those gaps and 4 to 6 ps over.
# The flops are found by the prefix of their names.
set registers [all_registers -cells]
foreach {prefix uncertainty} [list u_corr/samples 27 {u_qr/gap_recip[3]} 13 {u_qr/gap_exponent[3]} 13] {
  set flops [lmap cell $registers {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $cell]]} { set cell } else continue
  }]
  if {[llength $flops]} {
    set_clock_uncertainty -hold $uncertainty [get_pins -of_objects $flops -filter "name == CLK"]
    puts "cts_post: hold uncertainty $uncertainty ps on [llength $flops] flops of $prefix"
  }
}

# Split every register leaf whose slew at the slow corner exceeds 50 ps in the placement estimate: a copy of its
# driver on the same input takes the sinks that lie farther from it than their median. In slice r12 one BUFx8
# drove 22 flops over 56 um of wire, and the wire set a slew of 60.1 ps at TT at two pins against the 60 ps limit.
estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  if {$worst <= 50.0} continue
  lassign [[$driver getInst] getLocation] x0 y0
  set ranked [lsort -real -index 0 [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set source [[$driver getInst] findITerm A]
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] "[[$driver getInst] getName]_split"]
  set xs [lmap entry $far {lindex [[[lindex $entry 1] getInst] getLocation] 0}]
  set ys [lmap entry $far {lindex [[[lindex $entry 1] getInst] getLocation] 1}]
  $copy setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [$source getNet]
  set output [odb::dbNet_create $block "[$net getName]_split"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "cts_post: split %s, %d of %d sinks moved, worst slew %.1f ps at SS" [$net getName] [llength $far] \
    [llength $sinks] $worst]
  incr split
}
puts "cts_post: $split clock leaves split"
estimate_parasitics -placement

# At the top, balance the register leaves and the slices on the spine
if {[info exists ::spine_group_roots]} {
  balance_top_clock
  estimate_parasitics -placement
}

# Repair setup and hold against them, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
