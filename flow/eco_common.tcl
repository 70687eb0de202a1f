# Engineering change: timing helpers

# Read parasitics, one file a corner, with each file's own hierarchy divider
proc read_corner_parasitics {pairs} {
  foreach {corner spef} $pairs {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# Read the functional mode's constraints on the built tree
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
}

# Slack and slew, in ps
# Take the worst of the paths, since find_timing_paths gives one for each path group and the top has several
proc worst_of {paths} {
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc slack_at {pin min_max {corner ""}} {
  set arguments [list -to $pin -path_delay $min_max]
  if {$corner ne ""} { lappend arguments -corner $corner }
  return [worst_of [find_timing_paths {*}$arguments]]
}

proc worst_slack {min_max corner} {
  return [worst_of [find_timing_paths -path_delay $min_max -corner $corner]]
}

proc late_slew {pin corner} {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}

# Register clock pins over a slew limit at the clock corner. Sign-off's clock slew limit covers the registers'
# clock pins, not the SRAMs'.
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [late_slew $pin $::env(ECO_CLOCK_CORNER)]
    if {$slew > $limit} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc report_state {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s: worst setup %.2f ps, worst hold %.2f ps" $when $corner \
      [worst_slack max $corner] [worst_slack min $corner]]
  }
  set over [clock_pins_over $::env(ECO_CLOCK_SLEW)]
  puts [format "eco: %s: %d register clock pins over %s ps at %s" $when [llength $over] $::env(ECO_CLOCK_SLEW) \
    $::env(ECO_CLOCK_CORNER)]
  foreach entry [lrange $over 0 9] {
    puts [format "eco: %s:   %s %.2f ps" $when [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
}

# Read the routed database, with the clock cells and nets given plain slashes as sign-off does when it reads the
# layout: its parasitics carry those names, and the tree builder escaped the slash in every name that it derived
# from a gated clock. Then sign-off's parasitics and the functional mode's constraints.
proc read_routed_layout {} {
  read_db $::env(ECO_SOURCE_DB)
  set renamed 0
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "eco: $renamed names with escaped slashes made plain"
  read_corner_parasitics $::env(ECO_SPEF)
  read_mode_constraints $::env(ECO_SDC)
}
