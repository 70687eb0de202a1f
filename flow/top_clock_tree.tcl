# Top clock spine and balance

source $::env(PROJECT)/flow/clock_arrival.tcl

set ::spine_master BUFx16f_ASAP7_75t_L
set ::delay_master BUFx4_ASAP7_75t_L
# Longest wire between two spine buffers, in um
set ::spine_span 95.0

proc spine_um {value} { return [ord::microns_to_dbu $value] }
proc spine_microns {value} { return [ord::dbu_to_microns $value] }
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# A buffer at (x, y) um on the net given, with a new clock net; returns the output net
proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [spine_um $x] [spine_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::spine_nets [$output getName]
  return $output
}

# Buffers every spine_span um along a straight wire from (x0, y0) to (x1, y1), the last one at the far end;
# returns the net that reaches (x1, y1)
proc spine_wire {prefix input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < 1.0} { return $input }
  set steps [expr {max(1, int(ceil($length / $::spine_span)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [spine_buffer ${prefix}_$step $::spine_master $x $y $net]
  }
  return $net
}

# An H over the taps (x values, west to east) along the channel at height y, fed at (x_in, y); returns a dict of
# tap x to the net that reaches it. Every tap lies the same wire length from the feed.
proc spine_h {prefix input x_in y taps} {
  if {[llength $taps] == 1} {
    set x [lindex $taps 0]
    return [dict create $x [spine_wire $prefix $input $x_in $y $x $y]]
  }
  set half [expr {[llength $taps] / 2}]
  set reached {}
  foreach part [list [lrange $taps 0 $half-1] [lrange $taps $half end]] side {w e} {
    set centre [expr {([tcl::mathfunc::min {*}$part] + [tcl::mathfunc::max {*}$part]) / 2.0}]
    set net [spine_wire ${prefix}$side $input $x_in $y $centre $y]
    set reached [dict merge $reached [spine_h ${prefix}$side $net $centre $y $part]]
  }
  return $reached
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [spine_microns $x] [spine_microns $y]]
}

# Gated clock nets below a net: the outputs of the clock gates that it feeds, and theirs
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    lappend nets [$gclk getName] {*}[gated_nets $gclk]
  }
  return $nets
}

# Build the spine before the tree. slice_pins: the slices' clock iterms, off every net; root: the clock port's
# net. Each register group (a column's channel, the west strip, the east strip) gets a root buffer at its tap,
# from which the tree builder grows its tree; the slices hang on the same taps. Returns the nets for the tree
# builder's -clk_nets.
proc build_top_spine {slice_pins root} {
  set block [ord::get_db_block]
  set ::spine_nets {}

  # Group the slice pins by x: facing slices share a tap in the channel between the rows
  set groups {}
  set ys {}
  foreach pin $slice_pins {
    lassign [iterm_xy $pin] x y
    lappend ys $y
    dict lappend groups [format %.0f $x] $pin
  }
  set taps {}
  dict for {key pins} $groups {
    dict set taps [mean [lmap pin $pins {lindex [iterm_xy $pin] 0}]] $pins
  }
  set tap_xs [lsort -real [dict keys $taps]]
  set channel_y [mean $ys]

  # Spine: from the port up to the channel, then the H to the column taps
  set port [$block findBTerm core_clk]
  set box [$port getBBox]
  set port_x [spine_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set first [spine_buffer clkspine_port $::spine_master $port_x [expr {$port_y + 1.0}] $root]
  set riser [spine_wire clkspine_up $first $port_x [expr {$port_y + 1.0}] $port_x $channel_y]
  set centre_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]
  set riser [spine_wire clkspine_centre $riser $port_x $channel_y $centre_x $channel_y]
  set reached [spine_h clkspine_h $riser $centre_x $channel_y $tap_xs]

  # Arms from the outer taps to the strips' middle
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set slice_xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mud_slice"} continue
    set bbox [$inst getBBox]
    lappend slice_xs [spine_microns [$bbox xMin]] [spine_microns [$bbox xMax]]
  }
  set west_x [expr {([spine_microns [$core xMin]] + [tcl::mathfunc::min {*}$slice_xs]) / 2.0}]
  set east_x [expr {([spine_microns [$core xMax]] + [tcl::mathfunc::max {*}$slice_xs]) / 2.0}]
  set west_tap [lindex $tap_xs 0]
  set east_tap [lindex $tap_xs end]
  # Each arm starts with a buffer at its tap, so that the outer taps carry no more load than the inner ones
  set west_start [spine_buffer clkspine_west_0 $::spine_master $west_tap $channel_y [dict get $reached $west_tap]]
  set east_start [spine_buffer clkspine_east_0 $::spine_master $east_tap $channel_y [dict get $reached $east_tap]]
  set west_net [spine_wire clkspine_west $west_start $west_tap $channel_y $west_x $channel_y]
  set east_net [spine_wire clkspine_east $east_start $east_tap $channel_y $east_x $channel_y]

  # Register groups: one root buffer a tap, named by the group
  set ::spine_groups {}
  set column 0
  foreach x $tap_xs {
    dict set ::spine_groups col$column [list $x $channel_y [dict get $reached $x]]
    incr column
  }
  dict set ::spine_groups west [list $west_x $channel_y $west_net]
  dict set ::spine_groups east [list $east_x $channel_y $east_net]
  set ::spine_group_roots {}
  dict for {group entry} $::spine_groups {
    lassign $entry x y net
    set output [spine_buffer clkspine_reg_$group $::spine_master $x $y $net]
    dict set ::spine_group_roots $group [$output getName]
  }

  # Slices: one buffer a column drives its pair of pins, so that a delay can go ahead of it
  set column 0
  set ::spine_slice_nets {}
  foreach x $tap_xs {
    set output [spine_buffer clkspine_slice_col$column $::spine_master $x $channel_y [dict get $reached $x]]
    foreach pin [dict get $taps $x] { $pin connect $output }
    dict set ::spine_slice_nets col$column [$output getName]
    incr column
  }

  # Move each register and clock gate of the root to the group whose tap is nearest
  set moved {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clkspine_port"} continue
    lassign [iterm_xy $iterm] x y
    set best ""
    set best_distance inf
    dict for {group entry} $::spine_groups {
      lassign $entry tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [$block findNet [dict get $::spine_group_roots $best]]
    dict incr moved $best
  }
  puts "top_clock_tree: spine from ($port_x, $port_y) to the channel at y = [format %.2f $channel_y] um,\
    [llength $tap_xs] column taps, strips at x = [format %.2f $west_x] and [format %.2f $east_x] um"
  dict for {group count} $moved {
    puts "top_clock_tree: group $group holds $count sinks"
  }

  # Give the spine's long wires double spacing. A double width as well left 1,254 rect-only faults on M5 and most
  # of 1,538 M3 shorts after two passes of detailed routing (run top-base-r15); the short nets at the taps, which
  # end in the slices' pin band, go without, as global routing left them once it had to clear an overflow there.
  create_ndr -name clkspine -spacing {M2:M7 *2}
  set short [concat [dict values $::spine_group_roots] [dict values $::spine_slice_nets]]
  foreach name $::spine_nets {
    if {[lsearch -exact $short $name] < 0} {
      assign_ndr -ndr clkspine -net $name
    }
  }

  # The tree builder grows the groups, every gated net below them, and the fabric clock
  set nets [dict values $::spine_group_roots]
  foreach name [dict values $::spine_group_roots] {
    lappend nets {*}[gated_nets [$block findNet $name]]
  }
  set fabric [[$block findBTerm fab_clk] getNet]
  lappend nets [$fabric getName] {*}[gated_nets $fabric]
  return $nets
}

# Balance after the tree

# The net just below the trunk that a clock net hangs from, through buffers and clock gates: a group's root, or a
# copy of it where the tree builder cloned the root buffer; delay stages ahead of a root count as the trunk's.
# trunk: the spine's own nets and the clock port's net.
proc clock_source_net {net trunk} {
  set below ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact $trunk [$net getName]] >= 0} { return $below }
    if {![string match clkdelay_group_* [$net getName]]} { set below [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}

# Slow-corner arrival of the clock's rise at a pin, in ps
proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} { error "top_clock_tree: no clock arrival at $pin" }
  return $arrival
}

proc iterm_pin {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Leaf nets of a clock: each net that drives register clock pins, with those iterms and their mean arrival
proc clock_leaves {clock} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [own_register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set result {}
  dict for {name iterms} $leaves {
    dict set result $name [list $iterms [mean [lmap iterm $iterms {late_arrival [iterm_pin $iterm]}]]]
  }
  return $result
}

# Put count buffers between a net's driver and the iterms given; the last one is of the driver's own master, so
# the loads see the slew that the tree gave them. Returns the new net.
proc delay_loads {net iterms count prefix} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  # A net driven from a port gets its buffers at its loads' centre
  if {$driver eq ""} {
    set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
    set x [mean $xs]
    set y [mean $ys]
    set last_master $::spine_master
  } else {
    lassign [iterm_xy $driver] x y
    set last_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $last_master]} { set last_master $::spine_master }
  }
  foreach iterm $iterms { $iterm disconnect }
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    incr ::delay_count
    set master [expr {$stage == $count - 1 ? $last_master : $::delay_master}]
    set input [spine_buffer ${prefix}_$::delay_count $master $x $y $input]
  }
  foreach iterm $iterms { $iterm connect $input }
  return $input
}

# One buffer of the delay master between a net's driver and the iterms given
proc delay_loads_plain {net iterms prefix} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [iterm_xy $driver] x y
  foreach iterm $iterms { $iterm disconnect }
  incr ::delay_count
  set output [spine_buffer ${prefix}_$::delay_count $::delay_master $x $y $net]
  foreach iterm $iterms { $iterm connect $output }
  return $output
}

# Delay every leaf of a clock to the latest leaf's mean arrival (or to the target given), first at the groups'
# roots by their latest leaf, then leaf by leaf in passes that round down, so that no leaf ends later than the
# target by more than a fraction of a stage
proc balance_clock {clock trunk target stage_guess} {
  set block [ord::get_db_block]

  # Without a target, the latest leaf sets it
  if {$target < 0} {
    estimate_parasitics -placement
    set target [tcl::mathfunc::max {*}[lmap {name entry} [clock_leaves $clock] {lindex $entry 1}]]
  }

  # Coarse: each group root by its latest leaf, in two rounds, the first counting a stage long enough that no
  # group passes the target and the second with the stage delay that the first measured
  set coarse_stage [expr {1.6 * $stage_guess}]
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set leaves [clock_leaves $clock]
    set group_latest {}
    dict for {name entry} $leaves {
      set root [clock_source_net [$block findNet $name] $trunk]
      if {$root eq ""} { error "top_clock_tree: leaf $name of $clock hangs from no trunk net" }
      set arrival [lindex $entry 1]
      if {![dict exists $group_latest $root] || [dict get $group_latest $root] < $arrival} {
        dict set group_latest $root $arrival
      }
    }
    if {$round == 1} {
      set moves {}
      dict for {root arrival} $group_latest {
        if {[dict exists $coarse_before $root]} {
          lassign [dict get $coarse_before $root] before count
          lappend moves [expr {($arrival - $before) / $count}]
        }
      }
      if {![llength $moves]} break
      set coarse_stage [expr {max([mean $moves], 4.0)}]
    }
    set coarse_before {}
    dict for {root arrival} $group_latest {
      set count [expr {int(floor(($target - $arrival) / $coarse_stage))}]
      if {$count <= 0} continue
      set driver ""
      foreach iterm [[$block findNet $root] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      set iterm [$driver findITerm A]
      set output [delay_loads [$iterm getNet] [list $iterm] $count clkdelay_group]
      dict set coarse_before $root [list $arrival $count]
      puts [format "top_clock_tree: %s %d stages at %s (latest leaf %.1f ps, target %.1f ps, %.1f ps a stage)" \
        $clock $count $root $arrival $target $coarse_stage]
    }
  }

  # Fine: leaf by leaf
  set stage_delay {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set pending {}
    estimate_parasitics -placement
    set leaves [clock_leaves $clock]
    set added 0
    dict for {name entry} $leaves {
      lassign $entry iterms arrival
      set step [expr {[dict exists $stage_delay $name] ? [dict get $stage_delay $name] : $stage_guess}]
      set count [expr {int(floor(($target - $arrival) / $step + ($pass == 0 ? 0.0 : 0.4)))}]
      if {$count <= 0} continue
      set count [expr {min($count, 24)}]
      set output [delay_loads [$block findNet $name] $iterms $count clkdelay_leaf]
      dict set pending [$output getName] [list $arrival $count]
      incr added $count
    }
    set arrivals [lmap {name entry} $leaves {lindex $entry 1}]
    puts [format "top_clock_tree: %s pass %d, leaves %d from %.1f to %.1f ps against %.1f ps, %d stages added" \
      $clock $pass [dict size $leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $target $added]
    if {$added == 0} break

    # Learn each moved leaf's stage delay for the next pass, and their mean for the others
    estimate_parasitics -placement
    set stage_delay {}
    set learned {}
    foreach {name entry} [clock_leaves $clock] {
      if {![dict exists $pending $name]} continue
      lassign [dict get $pending $name] before count
      set after [lindex $entry 1]
      dict set stage_delay $name [expr {max(($after - $before) / $count, 4.0)}]
      lappend learned [dict get $stage_delay $name]
    }
    if {[llength $learned]} { set stage_guess [mean $learned] }
  }
  return $target
}

# Slow-corner clock latency at a pin as sign-off counts it, midway between early and late
proc mid_latency {iterm} {
  set pin [get_pins [iterm_pin $iterm]]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} { error "top_clock_tree: no slow-corner clock at [iterm_pin $iterm]" }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

proc slice_net_pins {name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# Each column's lead error: the registers' mean less the slices' pins, less the slices' insertion delay
proc slice_lead_errors {insertion} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival core_clk slow]
  set errors {}
  dict for {column name} $::spine_slice_nets {
    set arrival [mean [lmap iterm [slice_net_pins $name] {mid_latency $iterm}]]
    set error [expr {$registers - $arrival - $insertion}]
    puts [format "top_clock_tree: %s slices at %.1f ps, registers %.1f ps, lead %.1f ps against %.1f ps (%+.1f)" \
      $column $arrival $registers [expr {$registers - $arrival}] $insertion $error]
    dict set errors $column $error
  }
  return $errors
}

# Balance after the tree: the registers' leaves to one arrival, late enough that every column's slices can lead
# it by their insertion delay, then delay stages ahead of each column's slice buffer to strike that lead
proc balance_top_clock {} {
  set block [ord::get_db_block]
  set ::delay_count 0
  estimate_parasitics -placement

  # The slices' insertion delay at the slow corner, from their views
  set file [open $::env(SLICE_VIEW_DIR)/mud_slice_slow.insertion]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion]} { error "top_clock_tree: insertion delay '$insertion' is no number" }

  # Trunk: the port's net and the spine, without the groups' roots and the slice nets
  set trunk [list [[[$block findBTerm core_clk] getNet] getName]]
  foreach name $::spine_nets {
    if {[lsearch -exact [concat [dict values $::spine_group_roots] [dict values $::spine_slice_nets]] $name] < 0} {
      lappend trunk $name
    }
  }

  # Registers: late enough that the latest column's slices lead their mean by the insertion delay. The leaves are
  # balanced on late arrivals, and the lead counts sign-off's latencies, midway between early and late.
  set slice_latest -inf
  dict for {column name} $::spine_slice_nets {
    foreach iterm [slice_net_pins $name] {
      set slice_latest [expr {max($slice_latest, [mid_latency $iterm])}]
    }
  }
  set late [mean [lmap pin [own_register_clock_pins core_clk] {get_property $pin arrival_max_rise}]]
  set ratio [expr {$late / [mean_clock_arrival core_clk slow]}]
  set target [expr {($slice_latest + $insertion) * $ratio}]
  balance_clock core_clk $trunk $target 20.0
  for {set round 0} {$round < 2} {incr round} {
    set short [tcl::mathfunc::min {*}[dict values [slice_lead_errors $insertion]]]
    if {$short > -5.0} break
    set target [expr {$target - $ratio * $short}]
    balance_clock core_clk $trunk $target 20.0
  }

  # Slices: whole delay stages ahead of each column's buffer, then a weaker buffer, a few ps at a time
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    dict for {column error} [slice_lead_errors $insertion] {
      if {$error < 15.0} continue
      set driver ""
      foreach iterm [[$block findNet [dict get $::spine_slice_nets $column]] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      set input [$driver findITerm A]
      for {set stage 0} {$stage < max(1, int($error / 25.0))} {incr stage} {
        delay_loads_plain [$input getNet] [list $input] clkdelay_slice
      }
      incr changed
    }
    if {!$changed} break
  }
  set sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4}
  for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
    set changed 0
    dict for {column error} [slice_lead_errors $insertion] {
      if {$error < 3.0} continue
      set inst [$block findInst clkspine_slice_$column]
      set size [lsearch -exact $sizes [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]_ASAP7_75t_L]
      incr changed
    }
    if {!$changed} break
  }

  # The fabric clock alone
  set fabric [[$block findBTerm fab_clk] getNet]
  balance_clock fab_clk [list [$fabric getName]] -1 20.0

  # Report the spine and the registers
  estimate_parasitics -placement
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[string match clkspine_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    puts [format "top_clock_tree: %-28s input at %.1f ps" $inst [late_arrival $inst/A]]
  }
  foreach clock {core_clk fab_clk} {
    set arrivals [lmap pin [own_register_clock_pins $clock] {get_property $pin arrival_max_rise}]
    puts [format "top_clock_tree: %s registers from %.1f to %.1f ps at SS (late), mean %.1f ps" $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  slice_lead_errors $insertion
  puts "top_clock_tree: $::delay_count delay buffers"
  global_connect
}
