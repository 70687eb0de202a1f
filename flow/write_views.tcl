# Slice views for one corner

# Load the routed slice; the Makefile runs this once a corner, with CORNERS holding that corner alone, so that
# the timing model gets that corner's clock-to-output
# VIEW_STAGE=5_1_grt writes early views from the global route, with estimated wires, so that the top can start
# before the slice is routed
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
# The stage's own SDC is left unread: it carries the flow's driving cells, which a later read_sdc does not take
# away, and the views then counted the clock port's driver into the insertion delay and every arc (282.3 ps at SS
# in run slice-base-r8's views against 260.9 ps in check_clock_boundary)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Parasitics first, so that the constraints' port references are picked with the wires in place
if {$stage ne "6_final"} {
  estimate_parasitics -global_routing
} elseif {[file exists $::env(RESULTS_DIR)/6_0_eco.odb]} {
  # The engineering change gave the clock names plain slashes, which the extraction's '/' divider splits, so that
  # the reader missed more than 1,000 clock-buffer pins of variant base_eco; a copy that declares '|' keeps the names whole
  set spef $::env(OBJECTS_DIR)/6_final_views.spef
  exec sed {0,/^\*DIVIDER/s/^\*DIVIDER .*/*DIVIDER |/} $::env(RESULTS_DIR)/6_final.spef > $spef
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  file delete $spef
} elseif {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  error "write_views: no 6_final.spef"
}

# Read the level's own constraints again on the routed tree, without drivers (MUD_NO_DRIVER), because
# write_timing_model counts the clock port's driving cell into every arc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The slice's insertion delay at this corner: the mean arrival at its registers from the clock pin, which the
# top's clock tree leads the top's registers by
# (mean_clock_arrival is sign-off's, which the SDC sources; with one corner loaded it needs no corner)
set corner $::env(CORNERS)
set insertion [mean_clock_arrival core_clk]
set file [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "write_views: insertion delay %.1f ps at %s" $insertion $corner]

# Write the timing model and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
puts "write_views: $corner views in $::env(VIEWS_DIR)"
