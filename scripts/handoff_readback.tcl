# Hand-off read-back in OpenROAD and OpenSTA

proc fail {message} {
  puts "handoff_readback: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# Write pin names for the comparison of LEF and Liberty
proc write_pins {names} {
  set out [open [setting HANDOFF_PINS] w]
  puts $out [join [lsort $names] \n]
  close $out
}

set view [setting HANDOFF_READ]
set file [setting HANDOFF_FILE]
set cell [setting HANDOFF_CELL]
if {![file readable $file]} { fail "missing file $file" }
puts "handoff_readback: reading $view $file"

switch $view {
  lef {
    # Read the abstract over the kit's technology LEF
    read_lef [setting HANDOFF_TECH_LEF]
    read_lef -library $file

    set masters {}
    foreach library [[ord::get_db] getLibs] {
      lappend masters {*}[$library getMasters]
    }
    if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $cell} {
      fail "expected the one macro $cell, found [llength $masters]"
    }
    set master [lindex $masters 0]

    # Count pins, their shapes and the obstructions
    set signal {}
    set supply {}
    set bare {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply [$term getName]
      } else {
        lappend signal [$term getName]
      }
      set shapes 0
      foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
      if {$shapes == 0} { lappend bare [$term getName] }
    }
    if {[llength $bare] > 0} { fail "[llength $bare] pins without a shape: [lrange $bare 0 9]" }
    set layers {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { lappend layers [$layer getName] }
    }
    set layers [lsort -unique $layers]
    write_pins $signal

    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    puts "handoff_readback: RESULT 1 macro $cell, class [$master getType], $width x $height um,\
      [expr {[llength $signal] + [llength $supply]}] pins ([llength $signal] signal, [llength $supply] supply:\
      [join [lsort $supply] {, }]), obstructions on [join $layers {, }]"
  }

  liberty {
    read_liberty $file

    set cells [get_lib_cells */*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $cell} {
      fail "expected the one cell $cell, found [llength $cells]"
    }

    # Count bit pins, buses, arc sets and arcs
    set bits {}
    set buses 0
    foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
      if {[$port is_bus]} {
        incr buses
      } else {
        lappend bits [get_name $port]
      }
    }
    set sets 0
    set arcs 0
    array set roles {}
    foreach edge [concat {*}[get_timing_edges -of_objects [lindex $cells 0]]] {
      incr sets
      incr arcs [llength [$edge timing_arcs]]
      incr roles([$edge role])
    }
    if {$arcs == 0} { fail "no timing arcs in $file" }
    write_pins $bits

    set kinds {}
    foreach role [lsort [array names roles]] {
      lappend kinds "$roles($role) $role"
    }
    set library [get_name [lindex [get_libs *] 0]]
    puts "handoff_readback: RESULT library $library, 1 cell $cell, [llength $bits] pins and $buses buses,\
      $sets arc sets, $arcs arcs ([join $kinds {, }])"
  }

  sdc {
    # Read the constraints on the delivered netlist
    # The kit's Liberty warns about timing groups on outputs (1212), which is known and harmless.
    suppress_msg 1212
    foreach library [setting HANDOFF_LIBERTY] {
      read_liberty $library
    }
    read_verilog [setting HANDOFF_NETLIST]
    link_design $cell
    read_sdc $file

    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks "[get_name $clock] [format %.3f [get_property $clock period]] ns"
    }
    set clocks [lsort $clocks]
    if {[llength $clocks] == 0} { fail "no clock defined by $file" }
    puts "handoff_readback: RESULT clocks [join $clocks {, }] on [llength [get_cells *]] instances of\
      [file tail [setting HANDOFF_NETLIST]]"
  }

  default {
    fail "unknown view $view"
  }
}

puts "handoff_readback: done"
