# Flat timing across the slices

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# Inputs
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set rev [setting FLAT_REV base]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
# Sign-off names its corners SS and FF
set corner_tag [dict get {slow SS fast FF} $corner]
# Each level's sign-off output folder, with its layout/final.v and parasitics/CORNER.spef. The slice's is that of
# the flow variant whose layout the top's views hold, as make abstract names it in views/variant.
set top_dir [setting FLAT_TOP_DIR build/signoff/calicut_mud-$rev]
set variant_file build/mud_slice-$rev/views/variant
if {[info exists ::env(FLAT_SLICE_DIR)] && $::env(FLAT_SLICE_DIR) ne ""} {
  set slice_dir $::env(FLAT_SLICE_DIR)
} elseif {[file exists $variant_file]} {
  set channel [open $variant_file]
  set slice_dir build/signoff/mud_slice-[string trim [read $channel]]
  close $channel
} else {
  fail "no slice views variant in $variant_file, and FLAT_SLICE_DIR is not set"
}
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef $top_dir/parasitics/$corner_tag.spef
set slice_spef $slice_dir/parasitics/$corner_tag.spef
set sdc [setting FLAT_SDC constraints/calicut_mud.$mode.sdc]
set paths [setting FLAT_PATHS 3]
puts "flat_timing: mode $mode, corner $corner"
puts "flat_timing: top netlist $top_netlist, parasitics $top_spef"
puts "flat_timing: slice netlist $slice_netlist, parasitics $slice_spef"

# Liberty of one corner: LVT and SLVT cells and the SRAM's only view
set libraries {}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $family $vt $corner_tag Liberty file under $platform/lib/NLDM, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib

# Stop on any missing input before reading
foreach file [list {*}$libraries $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} { fail "missing file $file" }
}

# Read the design, without the kit's known Liberty warning about timing groups on outputs
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design calicut_mud

# Find the slices
set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "mud_slice"} { lappend slices [get_full_name $cell] }
}
set slices [lsort $slices]
if {[llength $slices] != 8} {
  fail "found [llength $slices] mud_slice instances in $top_netlist, expected 8"
}

# Read the parasitics, the slice's once for every instance
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
report_parasitic_annotation

# Read the mode's constraints with the clock tree in place
# Port budgets then count from the mean arrival over every register, the slices' included, where the top's own
# sign-off sees the slices as macros. Port paths can therefore read differently here, and register-to-register
# paths are reported apart.
set ::clock_tree_built 1
read_sdc $sdc

# Derate the slices' SRAMs as the slice's own constraints do, because the top's constraints hold no SRAM.
# Their model has only a typical view, so its arcs carry 10% instead of 5%.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram
set_propagated_clock [all_clocks]

# Split the slices' pins into inputs and outputs, leaving out the clock
set into_slices {}
set out_of_slices {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin lib_pin_name] eq "core_clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend into_slices $pin
    } else {
      lappend out_of_slices $pin
    }
  }
}

# Worst slack of the paths that find_timing_paths selects with the given options, with the path under a title
proc worst {title side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  if {$title ne ""} {
    puts "\n==== $title"
    sta::report_path_ends [lrange $ends 0 0]
  }
  return [get_property [lindex $ends 0] slack]
}
set registers [all_registers]

# Report the worst paths
puts "\n==== Worst setup paths, all"
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded -digits 1
puts "\n==== Worst hold paths, all"
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded -digits 1
puts "\n==== Worst setup paths into the slices"
report_checks -path_delay max -through $into_slices -group_path_count $paths -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1
puts "\n==== Worst hold paths into the slices"
report_checks -path_delay min -through $into_slices -group_path_count $paths -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1
puts "\n==== Worst setup paths out of the slices"
report_checks -path_delay max -through $out_of_slices -group_path_count $paths -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1
puts "\n==== Worst hold paths out of the slices"
report_checks -path_delay min -through $out_of_slices -group_path_count $paths -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1

# Gather the figures
set unit [sta::unit_scale_abbrev_suffix time]
set figures [dict create]
dict set figures setup [worst "" max]
dict set figures hold [worst "" min]
dict set figures setup_reg [worst "Worst setup path between registers" max -from $registers -to $registers]
dict set figures hold_reg [worst "Worst hold path between registers" min -from $registers -to $registers]
dict set figures setup_into [worst "" max -through $into_slices]
dict set figures hold_into [worst "" min -through $into_slices]
dict set figures setup_out [worst "" max -through $out_of_slices]
dict set figures hold_out [worst "" min -through $out_of_slices]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

puts ""
set failures 0
dict for {name slack} $figures {
  if {$slack eq ""} {
    puts "flat_timing: $mode $corner [format %-10s $name] no path"
    incr failures
    continue
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
  if {$slack < 0} { incr failures }
  puts "flat_timing: $mode $corner [format %-10s $name] [format %9.1f $slack] $unit  $verdict"
}
puts "flat_timing: $mode $corner setup TNS [format %.1f $setup_tns] $unit, hold TNS [format %.1f $hold_tns] $unit"

if {$failures} {
  puts "FLAT TIMING FAIL: $mode $corner, $failures figures negative or missing"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
