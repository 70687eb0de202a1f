# Clock at the slice boundary

# One corner a session, so that every arrival below belongs to that corner alone
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT)/flow/clock_arrival.tcl
set level $::env(DESIGN_NAME)
set timing_corner $::env(CORNERS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
if {[llength $timing_corner] != 1} {
  error "check_clock_boundary: CORNERS holds [llength $timing_corner] corners; run one a session"
}
set failures 0

# Drop the slice's last figure first, so that the top never reads one from an earlier run
if {$level eq "mud_slice"} {
  file delete -force $::env(INSERTION_FILE)
}

proc verdict {target figure misses} {
  global failures
  if {[llength $misses]} {
    set count [expr {[llength $misses] == 1 ? "1 miss" : "[llength $misses] misses"}]
    puts "check_clock_boundary: FAIL $target: $figure; $count: [join [lrange $misses 0 3] {; }]"
    incr failures
  } else {
    puts "check_clock_boundary: pass $target: $figure"
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_clock_boundary: $failures targets missed"
    exit 1
  }
  puts "check_clock_boundary: all targets met"
  exit 0
}

# Find the clock tree: the flow's tree builder names its buffers clkbuf_*
puts "check_clock_boundary: reading $::env(CHECK_ODB) ($level, $timing_corner corner, STAGE $stage)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tree_buffers 0
set nets [list [[$block findBTerm core_clk] getNet]]
set visited {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
    if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend nets [$output getNet] }
    }
  }
}
set targets [expr {$level eq "mud_slice" ? {{slice insertion delay}} : {{top register clock spread} {slice clock pins} {slice clock lead}}}]
if {!$tree_buffers} {
  foreach target $targets {
    if {$stage eq "place"} {
      puts "check_clock_boundary: skip $target: not run: no clock tree (STAGE=place)"
    } else {
      verdict $target "not run: no clock tree" [list "no clkbuf_* buffer on core_clk"]
    }
  }
  finish
}
puts "check_clock_boundary: $tree_buffers tree buffers on core_clk"

# Read the libraries and the level's constraints with the tree in place
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Take the parasitics from the layout: extracted if there is a SPEF beside the database, else estimated
set spef [file rootname $::env(CHECK_ODB)].spef
if {[file exists $spef] && [file exists [file dirname $::env(CHECK_ODB)]/6_0_eco.odb]} {
  # Read the engineering change's extraction through a copy that declares '|' as its divider, because the change
  # gave the clock names plain slashes and the '/' divider splits them (flow/write_views.tcl does the same)
  set copy [file join $::env(OBJECTS_DIR) check_clock_flat.spef]
  exec sed {0,/^\*DIVIDER/s/^\*DIVIDER .*/*DIVIDER |/} $spef > $copy
  sta::set_path_divider |
  read_spef $copy
  sta::set_path_divider /
  file delete $copy
  set parasitics "extracted ([file tail $spef], flat names)"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "check_clock_boundary: parasitics $parasitics"

# Mean clock arrival at the level's own registers, macros aside, as the port budgets count it
set registers [mean_clock_arrival core_clk]
lassign [clock_arrival_range core_clk] earliest latest
puts [format "check_clock_boundary: registers' clock arrivals at %s from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $timing_corner $earliest $latest $registers [expr {$latest - $earliest}]]

# Slice: the insertion delay is the registers' mean arrival from the core_clk pin, which the constraints
# leave without a driving cell in this run (MUD_NO_DRIVER), as in the slice's timing views
if {$level eq "mud_slice"} {
  set figure [format "%.1f ps at %s from the core_clk pin to the registers' mean arrival, %s" $registers $timing_corner $parasitics]
  verdict "slice insertion delay" $figure [expr {$registers > 0.0 ? {} : [list "no propagated arrival at the registers"]}]
  if {!$failures} {
    set file [open $::env(INSERTION_FILE) w]
    puts $file [list $timing_corner $registers $::env(CHECK_ODB)]
    close $file
  }
  finish
}

# Top: the spread of the registers' own latencies, midway between early and late as the port budgets count them,
# so that the port registers keep their skew limit with margin
set latencies {}
set latest_pin ""
set earliest_pin ""
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set latency [expr {[sta::time_sta_ui [dict get $corners $timing_corner]]}]
  if {![llength $latencies] || $latency > [tcl::mathfunc::max {*}$latencies]} { set latest_pin [sta::get_full_name $pin] }
  if {![llength $latencies] || $latency < [tcl::mathfunc::min {*}$latencies]} { set earliest_pin [sta::get_full_name $pin] }
  lappend latencies $latency
}
set register_spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
set figure [format "%d registers from %.1f to %.1f ps at %s, spread %.1f ps (at most 60.0 ps), %s" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $timing_corner $register_spread $parasitics]
verdict "top register clock spread" $figure [expr {$register_spread > 60.0 ? [list "earliest $earliest_pin" "latest $latest_pin"] : {}}]

# Top: arrival of the clock's rise at each slice clock pin, midway between early and late
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mud_slice"} continue
  set pin [get_pins [$inst getName]/core_clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    verdict "slice clock pins" "no clock arrival at [$inst getName]/core_clk" [list "[$inst getName] unclocked"]
    finish
  }
  dict set pins [$inst getName] [expr {($early + $late) / 2.0}]
}
set period [get_property [get_clocks core_clk] period]
set window [expr {0.05 * $period}]
set arrivals [dict values $pins]
if {[dict size $pins] != 8} {
  verdict "slice clock pins" "[dict size $pins] slice clock pins" [list "expected 8"]
  finish
}

# Check the spread of the eight pins
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set figure [format "%.1f to %.1f ps at %s, spread %.1f ps (at most %.1f ps, 5%% of the period), %s" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $timing_corner $spread $window $parasitics]
set misses {}
if {$spread > $window} {
  set order [lsort -real -stride 2 -index 1 $pins]
  lappend misses [format "earliest %s %.1f ps" {*}[lrange $order 0 1]]
  lappend misses [format "latest %s %.1f ps" {*}[lrange $order end-1 end]]
}
verdict "slice clock pins" $figure $misses

# Check that each pin leads the top's registers by the slice's insertion delay
if {![info exists ::env(INSERTION_FILE)] || ![file exists $::env(INSERTION_FILE)]} {
  verdict "slice clock lead" "not run: no slice insertion delay" [list "no INSERTION_FILE from the slice's database"]
  finish
}
set file [open $::env(INSERTION_FILE)]
lassign [gets $file] insertion_corner insertion slice_odb
close $file
if {$insertion_corner ne $timing_corner} {
  verdict "slice clock lead" "not run: slice insertion delay is for $insertion_corner" [list "corner mismatch"]
  finish
}
set misses {}
set leads {}
dict for {name arrival} $pins {
  set lead [expr {$registers - $arrival}]
  lappend leads $lead
  if {abs($lead - $insertion) > $window} {
    lappend misses [format "%s leads by %.1f ps (%+.1f ps)" $name $lead [expr {$lead - $insertion}]]
  }
}
set figure [format "pins lead the top's registers (mean %.1f ps) by %.1f to %.1f ps, slice insertion %.1f ps (%s), within %.1f ps" \
  $registers [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $insertion [file tail $slice_odb] $window]
verdict "slice clock lead" $figure $misses
finish
