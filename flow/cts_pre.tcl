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

# At the top, build the clock spine and let the tree builder grow only the register groups below it
set slice_pins {}
set kept {}
foreach entry $::held_clock_pins {
  lassign $entry pin root
  if {[[[$pin getInst] getMaster] getName] eq "mud_slice"} {
    lappend slice_pins $pin
    set slice_root $root
  } else {
    lappend kept $entry
  }
}
if {[llength $slice_pins]} {
  source $::env(PROJECT)/flow/top_clock_tree.tcl
  set ::held_clock_pins $kept
  set tree_nets [build_top_spine $slice_pins $slice_root]
  # Names with brackets go in raw: the tree builder splits the list on spaces and takes no Tcl quoting
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
  puts "cts_pre: the tree builder grows [llength $tree_nets] nets below the spine"
}
