# Before the clock tree

# Take the macros' clock pins off the clock net: the SRAMs' in the slice, the slices' at the top
# The tree builder would give them a macro tree of their own: in the slice it clocked the SRAMs well before the
# flops, and at the top it delayed the top's registers behind the slices' insertion delay and spread them over
# about 340 ps at FF (run top-base-r9). The post-tree hook hangs them back on.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set pin [$inst findITerm clk] }
    mud_slice { set pin [$inst findITerm core_clk] }
    default { continue }
  }
  lappend ::held_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "cts_pre: [llength $::held_clock_pins] macro clock pins held back from the tree"
