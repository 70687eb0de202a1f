# Netlist of a database for simulation

read_db $::env(SCAN_ODB)

# Leave out taps, fill and other cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {[string match CORE_* $type] && $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend physical [$master getName]
    } elseif {$signals == 0 && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: [llength $physical] physical-only masters left out"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
