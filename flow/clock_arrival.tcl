# Clock arrivals at a level's own registers

# Clock pins of the registers that a clock reaches, macros (SRAMs, slices) and clock gates aside
proc own_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# Mean arrival of the clock's rising edge at those pins, in ps: "max" takes the latest corner's arrival, "min"
# the earliest, "mid" the midpoint of the two (with one corner loaded, the mean of its early and late arrivals)
proc mean_clock_arrival {clock {which mid}} {
  set sum 0.0
  set count 0
  foreach pin [own_register_clock_pins $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "mean_clock_arrival: no arrival of $clock at [get_full_name $pin]"
    }
    switch $which {
      max { set arrival $late }
      min { set arrival $early }
      mid { set arrival [expr {($early + $late) / 2.0}] }
      default { error "mean_clock_arrival: $which is not max, min or mid" }
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "mean_clock_arrival: no register clocked by $clock"
  }
  return [expr {$sum / $count}]
}

# Earliest and latest arrival of the clock's rising edge at those pins, in ps, over the loaded corners
proc clock_arrival_range {clock} {
  set early inf
  set late -inf
  foreach pin [own_register_clock_pins $clock] {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return [list $early $late]
}
