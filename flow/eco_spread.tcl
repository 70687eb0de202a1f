# Engineering change: the spread of the clock at the top's own registers
#
# The top's clock tree is balanced on placement's wire estimates (flow/top_clock_tree.tcl), and the routed wires
# move its leaves apart: release-2's base top read 62.7 ps at SS against check_clock_boundary's 60 ps. This step
# reads the latencies on sign-off's parasitics, as check_clock_boundary counts them (midway between early and
# late, macros aside), and brings them into a window of ECO_SPREAD_TARGET ps:
# * The window ends at the latest leaf that drives more than ECO_SPREAD_MOVE register clock pins.
# * A later leaf with at most that many pins, whose buffer stands more than ECO_SPREAD_RELOCATE um from the
#   buffer that feeds it, has its buffer moved next to that one: its input wire, whose slew made it late, becomes
#   its output wire, which it drives itself.
# * Each subtree of early registers gets buffers (ECO_SPREAD_CELL) after its driver, which then drives the first of
#   them alone, as many as bring its earliest register into the window without taking its latest past the
#   window's end. The net that the driver hangs on keeps its pins and its route. The step goes down the tree from
#   the clock port and delays a whole subtree where every register in it is early, else leaf by leaf. Cells above
#   a slice's clock pin are never delayed, nor is any cell on a net that leads to a slice, so that the slices'
#   clocks stay as routed.
# A register that cannot be brought in is listed; check_clock_boundary judges the routed result.

source $::env(PROJECT)/flow/clock_arrival.tcl

# {pin latency} in ps at the corner, for the clock's registers as check_clock_boundary reads them
proc spread_latencies {clock corner} {
  set result {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set result [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $result
}

# The clock input of a clock cell: A for a buffer or an inverter, CLK for a clock gate
proc spread_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# The cells from a clock net up to the port, nearest first
proc spread_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $chain }
    set inst [$driver getInst]
    lappend chain $inst
    set input [spread_clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $chain }
    set net [$input getNet]
  }
  error "eco: the clock above [$net getName] is deeper than 64 cells"
}

proc spread_min_max {latencies pins} {
  set values [lmap pin $pins { dict get $latencies $pin }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The clock tree as the registers see it: leaves (net name to register pins), below (cell name to the register
# pins under it), fixed (names of the cells and nets that lead to a macro's clock pin) and iterms (each register
# clock pin's iterm to its name, since the database escapes brackets in names that the timer gives plain)
proc spread_tree {latencies} {
  set block [ord::get_db_block]
  set leaves {}
  set iterms {}
  dict for {pin latency} $latencies {
    set iterm [spread_iterm $pin]
    dict set iterms $iterm $pin
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  set below {}
  dict for {name pins} $leaves {
    foreach inst [spread_chain [$block findNet $name]] { dict lappend below [$inst getName] {*}$pins }
  }
  # Fixed: the cells above a macro's clock pin, and the nets that lead to one, whose loads stay as routed
  set fixed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      dict set fixed [[$iterm getNet] getName] 1
      foreach cell [spread_chain [$iterm getNet]] {
        dict set fixed [$cell getName] 1
        set input [spread_clock_input $cell]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set fixed [[$input getNet] getName] 1 }
      }
    }
  }
  return [list $leaves $below $fixed $iterms]
}

proc spread_report {when latencies} {
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "eco: spread, %s: %d registers from %.1f to %.1f ps at %s, spread %.1f ps, mean %.1f ps" $when \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::env(ECO_SPREAD_CORNER) \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $mean]
}

# For each late small leaf whose buffer stands more than ECO_SPREAD_RELOCATE um from the buffer that feeds it,
# that buffer's place: {cell x y}, in database units
proc spread_choose_relocations {latencies leaves low high} {
  set block [ord::get_db_block]
  set relocations {}
  dict for {name pins} $leaves {
    lassign [spread_min_max $latencies $pins] earliest latest
    if {$latest <= $high || [llength $pins] > $::env(ECO_SPREAD_MOVE)} continue
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set feed [[[spread_clock_input $driver] getNet] getFirstOutput]
    if {$feed eq "NULL"} {
      puts [format "eco: spread: leaf %s (%.1f ps) stays: its buffer is fed from a port" $name $latest]
      continue
    }
    lassign [$driver getLocation] x y
    lassign [[$feed getInst] getLocation] feed_x feed_y
    set distance [ord::dbu_to_microns [expr {abs($x - $feed_x) + abs($y - $feed_y)}]]
    if {$distance <= $::env(ECO_SPREAD_RELOCATE)} {
      puts [format "eco: spread: leaf %s (%.1f ps) stays: its buffer stands %.1f um from the one that feeds it" \
        $name $latest $distance]
      continue
    }
    lappend relocations [list [$driver getName] $feed_x $feed_y]
    puts [format "eco: spread: leaf %s (%d pins, %.1f ps): %s moves %.1f um, next to %s" $name [llength $pins] \
      $latest [$driver getName] $distance [[$feed getInst] getName]]
  }
  return $relocations
}

# Delays for the early subtrees below a net, going down from it; appends to the dict that delays names
# (cell name to stage count) and returns the pins left early
proc spread_plan {net latencies below fixed iterms low high stage delays_name} {
  upvar 1 $delays_name delays
  set left {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $below $name]} continue
    set pins [lsort -unique [dict get $below $name]]
    lassign [spread_min_max $latencies $pins] earliest latest
    if {$earliest >= $low} continue
    set count [expr {int(ceil(($low - $earliest) / $stage))}]
    set output [$inst getFirstOutput]
    set direct 0
    if {$output ne "NULL"} {
      foreach sink [[$output getNet] getITerms] {
        if {[dict exists $iterms $sink]} { set direct 1 }
      }
    }
    if {![dict exists $fixed $name] && ![dict exists $fixed [$net getName]] && ($latest < $low || $direct)
        && $latest + $count * $stage <= $high - $::env(ECO_SPREAD_MARGIN)} {
      # The paths that these registers launch lose the delay
      set launch [spread_launch_slack $pins]
      if {$launch - $count * $stage >= $::env(ECO_SPREAD_SETUP_FLOOR)} {
        dict set delays $name $count
        continue
      }
      puts [format "eco: spread: %s held back, its registers launch paths with %.1f ps of setup" $name $launch]
    }
    if {$output eq "NULL"} {
      lappend left {*}$pins
      continue
    }
    set deeper [spread_plan [$output getNet] $latencies $below $fixed $iterms $low $high $stage delays]
    # Registers straight on this cell's net, which no delay below can reach
    foreach sink [[$output getNet] getITerms] {
      if {[dict exists $iterms $sink] && [dict get $latencies [dict get $iterms $sink]] < $low} {
        lappend deeper [dict get $iterms $sink]
      }
    }
    lappend left {*}[lsort -unique $deeper]
  }
  return $left
}

# The worst setup slack, in ps, of the paths that the registers launch, at any corner
proc spread_launch_slack {pins} {
  set worst inf
  foreach pin $pins {
    set worst [expr {min($worst, [worst_of [find_timing_paths -from [sta::find_pin $pin] -path_delay max]])}]
  }
  return $worst
}

proc iterm_full_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# The timer's pin of an iterm: the database escapes brackets in some names that the timer holds plain
proc spread_sta_pin {iterm} {
  set name [iterm_full_name $iterm]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "" && $pin ne "NULL"} { return $pin }
  }
  error "eco: the timer has no pin $name"
}
proc spread_iterm {name} { return [sta::sta_to_db_pin [sta::find_pin $name]] }

# The edits are kept as a list of operations, so that the plan's trial can be made again in the same order:
# {delay CELL} puts one buffer (ECO_SPREAD_CELL) after the cell, at the cell, which takes over all of its loads;
# {place CELL X Y} moves a cell to (X, Y) in database units, for the legalizer to settle.
proc spread_do {operation} {
  set block [ord::get_db_block]
  lassign $operation kind object x y
  set inst [$block findInst $object]
  if {$kind eq "place"} {
    $inst setLocation $x $y
    lappend ::spread_done $operation
    return
  }
  set net [[$inst getFirstOutput] getNet]
  set name eco_clkdelay_$::spread_count
  incr ::spread_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SPREAD_CELL)] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $output setNonDefaultRule [$net getNonDefaultRule] }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lappend ::spread_done [list delay $name]
}

# Latencies at every loaded corner of the clock's register clock pins and of its clock gates' clock pins, midway
# between early and late: {name {corner ps}}
proc spread_all_latencies {clock} {
  set result {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set result [sta::get_full_name $pin] [dict map {corner value} $corners { sta::time_sta_ui $value }]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [spread_sta_pin [$inst findITerm CLK]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} continue
    dict set result [sta::get_full_name $pin] [dict map {corner value} [dict get $times $clock] {
      sta::time_sta_ui $value
    }]
  }
  return $result
}

# The change of each latency that the operations made, at every corner, as placement's wire estimate reads it
# before and after them: {name {corner ps}}. The edits themselves are not timed on sign-off's parasitics, since the
# timer drops the parasitics of each net whose pins change.
proc spread_deltas {before clock} {
  estimate_parasitics -placement
  set after [spread_all_latencies $clock]
  return [dict map {name corners} $before {
    dict map {corner value} $corners { expr {[dict get $after $name $corner] - $value} }
  }]
}

# The latencies at the corner with the changes added
proc spread_predicted {latencies deltas corner} {
  return [dict map {pin latency} $latencies { expr {$latency + [dict get $deltas $pin $corner]} }]
}

# The plan, on the routed layout's own timing before any edit: {operations deltas low high}. Operations: as
# spread_do takes them. Deltas: each clock sink's change of latency at each corner, in ps, as placement's estimate
# reads it with the operations made, which holds the new buffers' delays and their effect on the nets that they
# hang on. The delay stages are chosen on ECO_SPREAD_STAGE ps a stage, then the estimate is read and more stages go
# where registers are still early, in up to ECO_SPREAD_ROUNDS rounds. The session's layout keeps the trial, so it
# ends after the plan (flow/eco_plan.tcl).
proc spread_plan_clock {clock} {
  set block [ord::get_db_block]
  set corner $::env(ECO_SPREAD_CORNER)
  set stage $::env(ECO_SPREAD_STAGE)
  set ::spread_done {}
  set ::spread_count 0
  set latencies [spread_latencies $clock $corner]
  spread_report "before" $latencies
  lassign [spread_tree $latencies] leaves below fixed iterms

  # The window: from the latest leaf with more than ECO_SPREAD_MOVE pins back by the target
  set high -inf
  dict for {name pins} $leaves {
    if {[llength $pins] <= $::env(ECO_SPREAD_MOVE)} continue
    set high [expr {max($high, [lindex [spread_min_max $latencies $pins] 1])}]
  }
  set low [expr {$high - $::env(ECO_SPREAD_TARGET)}]
  puts [format "eco: spread: window %.1f to %.1f ps at %s, %.1f ps a delay buffer" $low $high $corner $stage]
  set operations [lmap relocation [spread_choose_relocations $latencies $leaves $low $high] {
    list place {*}$relocation
  }]

  # The estimate's view of the layout before any edit
  estimate_parasitics -placement
  set estimated [spread_all_latencies $clock]
  set deltas [dict map {name corners} $estimated { dict map {corner value} $corners { expr {0.0} } }]
  foreach operation $operations { spread_do $operation }
  if {[llength $operations]} {
    set deltas [spread_deltas $estimated $clock]
    spread_report "relocated, estimated" [spread_predicted $latencies $deltas $corner]
  }
  set root [[$block findBTerm $clock] getNet]
  for {set round 0} {$round < $::env(ECO_SPREAD_ROUNDS)} {incr round} {
    set predicted [spread_predicted $latencies $deltas $corner]
    lassign [spread_tree $predicted] leaves below fixed iterms
    set delays {}
    set left [spread_plan $root $predicted $below $fixed $iterms $low $high $stage delays]
    puts [format "eco: spread, round %d: %d cells get %d delay buffers, %d early registers left over" $round \
      [dict size $delays] [tcl::mathop::+ 0 {*}[dict values $delays]] [llength $left]]
    if {![dict size $delays]} break
    dict for {name count} $delays {
      for {set index 0} {$index < $count} {incr index} {
        lappend operations [list delay $name]
        spread_do [list delay $name]
      }
    }
    set deltas [spread_deltas $estimated $clock]
    spread_report "round $round, estimated" [spread_predicted $latencies $deltas $corner]
  }
  set predicted [spread_predicted $latencies $deltas $corner]
  set order [lsort -real -stride 2 -index 1 $predicted]
  foreach {pin latency} [lrange $order 0 9] {
    if {$latency >= $low} break
    puts [format "eco: spread: left early %s %.1f ps" $pin $latency]
  }
  foreach {pin latency} [lrange $order end-9 end] {
    if {$latency <= $high} continue
    puts [format "eco: spread: left late %s %.1f ps" $pin $latency]
  }
  return [list $operations $deltas $low $high]
}

# The planned change of the clock latency at an instance's clock pin at the corner, in ps
proc spread_inst_shift {plan inst corner} {
  set key [list [$inst getName] $corner]
  if {[info exists ::spread_shift_cache] && [dict exists $::spread_shift_cache $key]} {
    return [dict get $::spread_shift_cache $key]
  }
  dict set ::spread_shift_cache $key [spread_inst_shift_of $plan $inst $corner]
  return [dict get $::spread_shift_cache $key]
}
proc spread_inst_shift_of {plan inst corner} {
  set deltas [lindex $plan 1]
  foreach name {CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    set pin [sta::get_full_name [spread_sta_pin $iterm]]
    if {[dict exists $deltas $pin $corner]} { return [dict get $deltas $pin $corner] }
  }
  return 0.0
}

# The mean change over the registers at the corner, which the port budgets follow
proc spread_mean_shift {plan corner} {
  set values {}
  dict for {name corners} [lindex $plan 1] {
    if {[string match */CLK $name] && [dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
  }
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# The edits, as planned. Returns {added relocated}: the cells that they added and those that they moved.
proc spread_apply {plan} {
  set ::spread_done {}
  set ::spread_count 0
  foreach operation [lindex $plan 0] { spread_do $operation }
  set added {}
  set relocated {}
  foreach operation $::spread_done {
    if {[lindex $operation 0] eq "delay"} { lappend added [lindex $operation 1] } else { lappend relocated [lindex $operation 1] }
  }
  return [list $added $relocated]
}
