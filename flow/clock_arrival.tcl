# Clock arrivals at a level's own registers

# The registers' mean arrival is sign-off's mean_clock_arrival, from /opt/signoff/sdc.tcl, which the level's SDC
# sources: the port budgets count from it, so the clock plan does too. These procedures add the spread.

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
