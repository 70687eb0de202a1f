# Engineering change: the spread of the clock at the top's own registers
#
# The top's clock tree is balanced on placement's wire estimates (flow/top_clock_tree.tcl), and the routed wires
# move its leaves apart: release-2's base top read 62.7 ps at SS against check_clock_boundary's 60 ps. This step
# reads the latencies on sign-off's parasitics, as check_clock_boundary counts them (midway between early and
# late, macros aside), and brings them into a window of ECO_SPREAD_TARGET ps:
# * The window ends at the latest leaf that drives more than ECO_SPREAD_MOVE register clock pins.
# * A later leaf with at most that many pins moves up the tree: its driver leaves the buffer that feeds it for
#   that buffer's own input net, where the buffer is a plain one, so that every register keeps its gating.
# * Each subtree of early registers gets buffers (ECO_SPREAD_CELL) ahead of its driver, as many as bring its
#   earliest register into the window without taking its latest past the window's end. The step goes down the
#   tree from the clock port and delays a whole subtree where every register in it is early, else leaf by leaf.
#   Cells above a slice's clock pin are never delayed, nor is any cell on a net that leads to a slice, so that the
#   slices' clocks and those nets' loads stay as routed.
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

# The latency of the clock's rise at an iterm at the corner, midway between early and late, in ps
proc spread_pin_latency {iterm clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[spread_sta_pin $iterm] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { error "eco: no $corner clock at [iterm_full_name $iterm]" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# For each late small leaf, its driver moves up past the buffer that feeds it, onto that buffer's own input net,
# with delay buffers ahead of it where the move alone takes it past the window's start, if the leaf then lies in
# the window and its registers keep the setup floor: {leaf driver earlier pins stages}.
# The buffer must be a plain buffer, so that the registers keep their gating, and its input net must lead to no
# slice.
proc spread_choose_moves {latencies leaves fixed low high stage clock corner} {
  set block [ord::get_db_block]
  set moves {}
  dict for {name pins} $leaves {
    lassign [spread_min_max $latencies $pins] earliest latest
    if {$latest <= $high || [llength $pins] > $::env(ECO_SPREAD_MOVE)} continue
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set feed [[spread_clock_input $driver] getNet]
    set parent [$feed getFirstOutput]
    set why ""
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      set why "is not fed by a buffer"
    } elseif {[dict exists $fixed [[[spread_clock_input [$parent getInst]] getNet] getName]]} {
      set why "is fed by a buffer on a net that leads to a slice"
    } else {
      set earlier [expr {[spread_pin_latency [spread_clock_input $driver] $clock $corner]
        - [spread_pin_latency [spread_clock_input [$parent getInst]] $clock $corner]}]
      # Delay stages ahead of the moved driver where the move alone takes the leaf past the window's start
      set stages [expr {max(0, int(ceil(($low - ($earliest - $earlier)) / $stage)))}]
      set earlier [expr {$earlier - $stages * $stage}]
      set capture [spread_capture_slack $pins]
      if {$latest - $earlier > $high - $::env(ECO_SPREAD_MARGIN)} {
        set why [format "would move by %.1f ps with %d delay buffers, out of the window" $earlier $stages]
      } elseif {$capture - $earlier < $::env(ECO_SETUP_FLOOR)} {
        set why [format "has registers that capture with %.1f ps of setup" $capture]
      }
    }
    if {$why ne ""} {
      puts [format "eco: spread: leaf %s (%d pins, %.1f ps) stays, since it %s" $name [llength $pins] $latest $why]
      continue
    }
    lappend moves [list $name [$driver getName] $earlier $pins $stages]
    puts [format "eco: spread: leaf %s (%d pins, %.1f ps): %s moves onto %s with %d delay buffers, %.1f ps earlier" \
      $name [llength $pins] $latest [$driver getName] [[[spread_clock_input [$parent getInst]] getNet] getName] \
      $stages $earlier]
  }
  return $moves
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
      if {$launch - $count * $stage >= $::env(ECO_SETUP_FLOOR)} {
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

# The worst setup slack, in ps, of the paths that end at the registers whose clock pins are given
proc spread_capture_slack {pins} {
  set worst inf
  foreach pin $pins {
    foreach iterm [[[spread_iterm $pin] getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      set end [spread_sta_pin $iterm]
      set worst [expr {min($worst, [worst_of [find_timing_paths -to $end -path_delay max]])}]
    }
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

# Put count buffers ahead of a clock cell's input, at the cell
proc spread_delay {inst count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SPREAD_CELL)]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set input [spread_clock_input $inst]
    set net [$input getNet]
    set name eco_clkdelay_[llength $::spread_cells]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    lappend ::spread_cells $name
  }
}

# The plan, on the routed layout's own timing before any edit: {delays moves shifts low high mean_shift}. delays: cell name to
# its count of stages; moves: {leaf driver earlier pins stages}; shifts: register clock pin to the change of its latency, in
# ps. A delay buffer counts ECO_SPREAD_STAGE ps: after the first edit, the timer drops the parasitics of each net
# whose pins change, and its latencies are no longer the layout's.
proc spread_plan_clock {clock} {
  set block [ord::get_db_block]
  set corner $::env(ECO_SPREAD_CORNER)
  set stage $::env(ECO_SPREAD_STAGE)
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
  set moves [spread_choose_moves $latencies $leaves $fixed $low $high $stage $clock $corner]
  set delays {}
  set left [spread_plan [[$block findBTerm $clock] getNet] $latencies $below $fixed $iterms $low $high $stage delays]

  set shifts {}
  foreach move $moves {
    lassign $move name driver earlier pins
    foreach pin $pins { dict set shifts $pin [expr {-$earlier}] }
  }
  dict for {name count} $delays {
    foreach pin [lsort -unique [dict get $below $name]] {
      set shift [expr {[dict exists $shifts $pin] ? [dict get $shifts $pin] : 0.0}]
      dict set shifts $pin [expr {$shift + $count * $stage}]
    }
  }
  set planned [dict map {pin latency} $latencies {
    expr {$latency + ([dict exists $shifts $pin] ? [dict get $shifts $pin] : 0.0)}
  }]
  puts [format "eco: spread: %d leaves move, %d cells get %d delay buffers, %d early registers left over" \
    [llength $moves] [dict size $delays] [tcl::mathop::+ 0 {*}[dict values $delays]] [llength $left]]
  spread_report "as planned" $planned
  foreach {pin latency} [lrange [lsort -real -stride 2 -index 1 $planned] 0 9] {
    if {$latency >= $low} break
    set chain [lmap cell [spread_chain [[spread_iterm $pin] getNet]] { $cell getName }]
    puts [format "eco: spread: planned early %s %.1f ps, below %s" $pin $latency [join [lrange $chain 0 4] " < "]]
  }
  foreach pin [lrange [lsort -unique $left] 0 9] {
    puts [format "eco: spread: left early %s %.1f ps" $pin [dict get $latencies $pin]]
  }
  set mean_shift [expr {[tcl::mathop::+ 0.0 {*}[dict values $shifts]] / [dict size $latencies]}]
  return [list $delays $moves $shifts $low $high $mean_shift]
}

# The planned change of the clock latency at an instance, in ps: a register's own, else the delay buffers above
# its clock input
proc spread_inst_shift {plan inst} {
  lassign $plan delays moves shifts
  set pin "[$inst getName]/CLK"
  if {[dict exists $shifts $pin]} { return [dict get $shifts $pin] }
  set input [$inst findITerm CLK]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0.0 }
  set shift 0.0
  foreach cell [spread_chain [$input getNet]] {
    if {[dict exists $delays [$cell getName]]} {
      set shift [expr {$shift + [dict get $delays [$cell getName]] * $::env(ECO_SPREAD_STAGE)}]
    }
  }
  return $shift
}

# The edits; returns the cells that they added
proc spread_apply {plan} {
  set block [ord::get_db_block]
  lassign $plan delays moves
  set ::spread_cells {}
  foreach move $moves {
    lassign $move name driver earlier pins stages
    set inst [$block findInst $driver]
    set input [spread_clock_input $inst]
    set feed [[[$input getNet] getFirstOutput] getInst]
    set above [[spread_clock_input $feed] getNet]
    $input disconnect
    $input connect $above
    if {$stages} { spread_delay $inst $stages }
  }
  dict for {name count} $delays {
    spread_delay [$block findInst $name] $count
  }
  return $::spread_cells
}
