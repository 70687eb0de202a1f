# Timing at a flow stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# hold the test ports as functional mode does, unless the flow's free setting is asked for
if {![info exists ::env(TIMING_FREE_SCAN)] || !$::env(TIMING_FREE_SCAN)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# estimate wires from placement, or from global routes when there are some
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# summarize over both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "timing: setup violators [sta::endpoint_violation_count max] hold violators [sta::endpoint_violation_count min]"

# list the worst paths by group
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# list slew and capacitance violators
puts "timing: slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators -digits 1
