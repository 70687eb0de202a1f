# Before the clock tree

# Take the SRAMs' clock pins off the clock net
# The tree builder would give them a macro tree of their own, clocked well before the flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
