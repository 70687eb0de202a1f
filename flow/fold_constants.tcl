# Constant folding across module ports

# Hierarchical synthesis keeps a module whole, so a constant that its parent ties to one of its ports reaches
# the inverters and buffers inside it. One such inverter in a filter unit drove 89 pins at 680 ps, a net that
# timing repair leaves alone because it is constant (run slice-base-r8, electrical). Each inverter or buffer fed
# from a tie cell is replaced by a tie cell of its output's value, before the flow spreads the ties' fanout.
set block [ord::get_db_block]
set tie_masters [dict create 0 [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] 1 [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]]
set tie_pins {0 L 1 H}

# Value of a net driven by a tie cell, or an empty string
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    switch -glob [[[$iterm getInst] getMaster] getName] {
      TIELO* { return 0 }
      TIEHI* { return 1 }
      default { return "" }
    }
  }
  return ""
}

# Fold until no inverter or buffer is left on a constant
set folded 0
set changed 1
while {$changed} {
  set changed 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach inst $gates {
    set master [[$inst getMaster] getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set value [tie_value $input]
    if {$value eq ""} continue
    if {[string match INV* $master]} { set value [expr {1 - $value}] }

    # Drive the output from a new tie cell and drop the gate
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] "[$inst getName]_folded"]
    [$inst findITerm Y] disconnect
    [$inst findITerm A] disconnect
    [$tie findITerm [dict get $tie_pins $value]] connect $output
    odb::dbInst_destroy $inst
    incr folded
    set changed 1

    # Drop the old tie cell once nothing else reads it
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$input getBTerms]] == 0} {
      foreach iterm [$input getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $input
    }
  }
}
puts "fold_constants: $folded inverters and buffers on constants replaced by tie cells"
