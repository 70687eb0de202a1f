# Slice clock trunk at the top

# The stock tree builder, given the slices' clock pins, put them on a macro tree and delayed the top's registers
# behind the slices' insertion delay with coarse balancing: the registers' arrivals spread over about 340 ps at
# FF (run top-base-r9). Here the register tree is built without the slices (flow/cts_pre.tcl), and this file then
# drives the slices from a trunk of its own: from the clock port up the middle vertical channel, then an H along
# the channel between the slice rows, where every slice's clock pin lies. A delay chain ahead of the earlier of
# the two trees then makes each slice pin lead the registers' mean arrival (sign-off's mean_clock_arrival, from
# which the port budgets count) by the slice's insertion delay at the slow corner, as the clock plan asks.

source $::env(PROJECT)/flow/clock_arrival.tcl

set ::trunk_master BUFx12_ASAP7_75t_L
set ::delay_master BUFx4_ASAP7_75t_L
# Longest wire between two trunk buffers, in um
set ::trunk_span 95.0

proc trunk_um {value} { return [ord::microns_to_dbu $value] }

# A buffer at (x, y) um on the net given, with a new output net; returns the output net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [trunk_um $x] [trunk_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers every trunk_span um along a straight wire from (x0, y0) to (x1, y1); returns the net that reaches
# (x1, y1). The last buffer stands at the far end.
proc trunk_wire {prefix input x0 y0 x1 y1} {
  global trunk_master trunk_span
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length < 1.0} { return $input }
  set steps [expr {max(1, int(ceil($length / $trunk_span)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [trunk_buffer ${prefix}_$step $trunk_master $x $y $net]
  }
  return $net
}

# An H over the groups of pins (each {x pins}), along the channel at height y, fed at (x_in, y)
proc trunk_h {prefix input x_in y groups} {
  if {[llength $groups] == 1} {
    lassign [lindex $groups 0] x pins
    set net [trunk_wire $prefix $input $x_in $y $x $y]
    foreach pin $pins { $pin connect $net }
    return
  }
  set half [expr {[llength $groups] / 2}]
  foreach part [list [lrange $groups 0 $half-1] [lrange $groups $half end]] side {w e} {
    set xs [lmap group $part {lindex $group 0}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set net [trunk_wire ${prefix}$side $input $x_in $y $centre $y]
    trunk_h ${prefix}$side $net $centre $y $part
  }
}

# Slow-corner arrival of the clock's rise at a pin, in ps
proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} { error "slice_clock_trunk: no clock arrival at $pin" }
  return $arrival
}

proc slice_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [late_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  return $arrivals
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# slice_pins: the slices' clock iterms, off every net; root: the clock port's net, which drives the register tree
proc build_slice_trunk {slice_pins root} {
  global delay_master
  set block [ord::get_db_block]

  # The slices' insertion delay at the slow corner, from their views
  set file [open $::env(SLICE_VIEW_DIR)/mud_slice_slow.insertion]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion]} { error "slice_clock_trunk: insertion delay '$insertion' is no number" }

  # Group the slice pins by x: facing slices share a leaf buffer in the channel between the rows
  set groups {}
  set ys {}
  foreach pin $slice_pins {
    lassign [$pin getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
    set key [format %.0f $x]
    dict lappend groups $key $pin
  }
  set group_list {}
  foreach key [lsort -real [dict keys $groups]] {
    set xs {}
    foreach pin [dict get $groups $key] {
      lassign [$pin getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
    }
    lappend group_list [list [mean $xs] [dict get $groups $key]]
  }
  set channel_y [mean $ys]

  # Trunk from the clock port up to the channel's centre, then the H; the root net also keeps the register tree
  set port [$block findBTerm core_clk]
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set xs [lmap group $group_list {lindex $group 0}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set first [trunk_buffer clktrunk_port $::trunk_master $port_x [expr {$port_y + 1.0}] $root]
  set riser [trunk_wire clktrunk_up $first $port_x [expr {$port_y + 1.0}] $port_x $channel_y]
  set riser [trunk_wire clktrunk_centre $riser $port_x $channel_y $centre_x $channel_y]
  trunk_h clktrunk_h $riser $centre_x $channel_y $group_list
  puts [format "slice_clock_trunk: %d slice clock pins in %d groups along y = %.2f um, trunk from (%.2f, %.2f)" \
    [llength $slice_pins] [llength $group_list] $channel_y $port_x $port_y]

  # Balance: a delay chain ahead of the register tree, or ahead of the trunk, until the pins lead the registers'
  # mean arrival by the insertion delay within a quarter of one delay stage
  set first_inst [$block findInst clktrunk_port]
  for {set stage 0} {$stage < 60} {incr stage} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival core_clk slow]
    set pins [mean [slice_pin_arrivals $slice_pins]]
    set lead [expr {$registers - $pins}]
    set error [expr {$lead - $insertion}]
    puts [format "slice_clock_trunk: registers %.1f ps, slice pins %.1f ps, lead %.1f ps against %.1f ps (%+.1f)" \
      $registers $pins $lead $insertion $error]
    if {$stage > 0 && abs($error) <= 0.5 * $step_delay} break
    # The earlier side gets one more delay buffer next to the port
    set name clktrunk_delay_$stage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
    $inst setLocation [trunk_um [expr {$port_x + 0.5}]] [trunk_um [expr {$port_y + 1.0}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    if {$error < 0} {
      # Registers too early: move the register tree's roots behind the new buffer
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $first_inst} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$inst findITerm A] connect $root
    } else {
      # Slice pins too early: put the new buffer ahead of the trunk
      set trunk_input [$first_inst findITerm A]
      set trunk_net [$trunk_input getNet]
      $trunk_input disconnect
      $trunk_input connect $output
      [$inst findITerm A] connect $trunk_net
    }
    [$inst findITerm Y] connect $output
    if {$stage == 0} {
      estimate_parasitics -placement
      set moved [expr {$error < 0 ? [mean_clock_arrival core_clk slow] - $registers : [mean [slice_pin_arrivals $slice_pins]] - $pins}]
      set step_delay [expr {max($moved, 1.0)}]
      puts [format "slice_clock_trunk: one delay stage moves its side by %.1f ps" $step_delay]
    }
  }
  if {abs($error) > 0.5 * $step_delay} {
    error "slice_clock_trunk: no balance after $stage delay stages"
  }
  global_connect
}
