# Scan chain stitching by location

set block [ord::get_db_block]

# Clock and synchronizer tracing, shared with the layout check
source [file join $::env(PROJECT) flow scan_trace.tcl]

# Gather the scan flops of each clock domain with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan_stitch: the clock of [$inst getName] reaches no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Map each scan flop to its domain, to find synchronizer first stages
set domain_of {}
dict for {source flops} $domains {
  foreach flop $flops { dict set domain_of [[lindex $flop 0] getName] $source }
}

# Order flops in vertical strips, alternately down and up, west to east
proc serpentine {flops strip_um down} {
  set strip [expr {int($strip_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set buckets {}
  foreach flop $flops {
    dict lappend buckets [expr {[lindex $flop 1] / $strip}] $flop
  }
  set order {}
  foreach key [lsort -integer [dict keys $buckets]] {
    set column [lsort -integer -index 2 [dict get $buckets $key]]
    if {$down} { set column [lreverse $column] }
    lappend order {*}$column
    set down [expr {!$down}]
  }
  return $order
}

# Centre of a port's first pin, and the distance from a point to a flop
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {xy flop} {
  return [expr {abs([lindex $xy 0] - [lindex $flop 1]) + abs([lindex $xy 1] - [lindex $flop 2])}]
}

# A buffer between a chain port and the chain, placed at the port's pin and left to the detailed placer.
# Global placement buffered the ports before the chains existed, when scan_out was tied and scan_in unread, so
# without these the last flop drove its scan_out port straight (sign-off's electrical check, run slice-base-r8).
proc port_buffer {block bterm inner_net outer_net name} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [pin_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $outer_net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm Y] connect $outer_net
  }
}

# Stitch each chain: scan_in port, flops, scan_out port
# SCAN_CHAINS holds one entry a chain: input port, output port, clock port.
set chains $::env(SCAN_CHAINS)
set per_domain {}
foreach chain $chains {
  dict lappend per_domain [lindex $chain 2] $chain
}
foreach source [dict keys $domains] {
  if {![dict exists $per_domain $source]} {
    error "scan_stitch: flops of $source belong to no chain"
  }
}

dict for {source domain_chains} $per_domain {
  if {![dict exists $domains $source]} {
    error "scan_stitch: no scan flop is clocked by $source"
  }
  # Split the domain into bands by height, the northmost band to the first chain
  set flops [lreverse [lsort -integer -index 2 [dict get $domains $source]]]
  set count [llength $domain_chains]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $domain_chains $index] in_port out_port
    set band [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]

    # Keep the flops of each clock net together, gated or not, so that the chain crosses between branches of
    # the clock tree only once a branch; each crossing is a hold path across the tree's skew.
    set groups {}
    foreach flop $band {
      dict lappend groups [lindex $flop 3] $flop
    }

    # Take the groups from west to east by their centres, each as a serpentine turned to start near the end of
    # the one before; the first starts near the scan input and the last ends near the scan output, so that
    # both ends need only short wires under the ports' budgets
    set centres {}
    dict for {clock_net members} $groups {
      set sum 0
      foreach flop $members { incr sum [lindex $flop 1] }
      lappend centres [list $clock_net [expr {$sum / [llength $members]}]]
    }
    set in_xy [pin_centre [$block findBTerm $in_port]]
    set out_xy [pin_centre [$block findBTerm $out_port]]
    set order {}
    set here $in_xy
    set remaining [llength $centres]
    foreach entry [lsort -integer -index 1 $centres] {
      incr remaining -1
      set members [dict get $groups [lindex $entry 0]]
      set best {}
      set best_length inf
      foreach down {1 0} {
        set forward [serpentine $members 10.0 $down]
        foreach candidate [list $forward [lreverse $forward]] {
          set length [distance $here [lindex $candidate 0]]
          if {$remaining == 0} {
            set length [expr {$length + [distance $out_xy [lindex $candidate end]]}]
          }
          if {$length < $best_length} {
            set best $candidate
            set best_length $length
          }
        }
      }
      lappend order {*}$best
      set last_flop [lindex $best end]
      set here [list [lindex $last_flop 1] [lindex $last_flop 2]]
    }

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set pick $last} {$pick >= 0} {incr pick -1} {
      if {![first_stage [lindex $order $pick 0] $source $domain_of]} break
    }
    if {$pick < 0} {
      error "scan_stitch: chain $in_port holds only synchronizer first stages"
    }
    if {$pick != $last} {
      set order [linsert [lreplace $order $pick $pick] end [lindex $order $pick]]
    }

    set in_term [$block findBTerm $in_port]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $in_port]
      $in_term connect $in_net
    }
    # Name the new cells and nets without the port's brackets, which the parasitics' names do not carry
    set in_name [string map {[ _ ] {}} $in_port]
    set previous [odb::dbNet_create $block "${in_name}_chain"]
    port_buffer $block $in_term $previous $in_net "${in_name}_port_buffer"

    foreach flop $order {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # Take the scan output port off its tie cell and onto the last flop
    set out_term [$block findBTerm $out_port]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $old
      }
    }
    set out_name [string map {[ _ ] {}} $out_port]
    set out_net [odb::dbNet_create $block "${out_name}_port"]
    $out_term connect $out_net
    port_buffer $block $out_term $previous $out_net "${out_name}_port_buffer"
    puts "scan_stitch: chain $in_port -> $out_port, [llength $order] flops of $source in [dict size $groups] clock groups"
  }
}
