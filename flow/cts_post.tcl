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

# At the top, balance the register leaves and the slices on the spine
if {[info exists ::spine_group_roots]} {
  balance_top_clock
  estimate_parasitics -placement
}

# Repair setup and hold against them, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
