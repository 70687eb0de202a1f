# Clock and synchronizer tracing

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: a flop whose D comes from another domain's flop, through buffers and
# inverters at most. domain_of maps flop names to their clock ports.
proc first_stage {inst source domain_of} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    set name [$driver getName]
    if {[dict exists $domain_of $name]} { return [expr {[dict get $domain_of $name] ne $source}] }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}

