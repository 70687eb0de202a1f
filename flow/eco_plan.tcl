# Engineering change: the plan of the clock spread's edits (flow/eco_spread.tcl), in a session of its own, since
# its trial reads placement's wire estimate, after which the timer no longer takes sign-off's parasitics for the
# repairs. Writes RESULTS_DIR/6_0_eco_plan.tcl for flow/eco.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/eco_common.tcl
source $::env(PROJECT)/flow/eco_spread.tcl

read_routed_layout
set plan [spread_plan_clock core_clk]
set channel [open $::env(RESULTS_DIR)/6_0_eco_plan.tcl w]
puts $channel "# The clock spread's plan, written by flow/eco_plan.tcl"
puts $channel [list set eco_plan $plan]
close $channel
puts "eco: plan of [llength [lindex $plan 0]] edits written"
