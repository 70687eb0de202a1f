# Detector slice constraints

source /opt/signoff/sdc.tcl

# Times in ps, capacitances in fF. sdc_mode (func, scan_shift or flow) comes from the file that reads this one:
# LEVEL.func.sdc, LEVEL.scan_shift.sdc, or the flow's copy, which leaves scan_en and test_mode free.

# core_clk
set core_period [expr {$sdc_mode eq "scan_shift" ? 10000.0 : 909.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has only a typical view, so its arcs carry 10% instead of 5%, and its setup and hold times
# grow by 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Mode
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair too.
if {$sdc_mode eq "func"} {
  # Hold scan enable low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode low in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "scan_shift"} {
  # Hold scan enable high while shifting
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high while shifting
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
# The abstract's views are written without a driving cell, since write_timing_model counts it into every arc.
if {![info exists ::env(MUD_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Slice ports
# The slice keeps 40% of the period and leaves 60% to the top, on both sides.
set outside [expr {0.6 * $core_period}]
set core_inputs [all_inputs -no_clocks]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max $outside $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# The flow times scan_en and test_mode at the functional period from the port itself: they are constant in
# functional mode and shift at 10 ns, and 40% of 909 ps would only buy a needlessly fast scan enable tree.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_reference -max 0 [get_ports {scan_en test_mode}]
}
set_output_delay {*}$core_reference -max $outside [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]

# Scan chain ports
# The slice keeps 30% of the period at its scan ports and leaves 70% to the top, whose chain ports lie across
# the die on its south edge. Each chain starts and ends on the flop nearest its pin, but chain 1 holds the
# southern half of the flops, about 90 um from the pin edge.
set scan_outside [expr {0.7 * $core_period}]
set_input_delay {*}$core_reference -max $scan_outside [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_outside [get_ports {scan_out[*]}]

# The reference register is the one nearest the mean arrival when the constraints are read, and sign-off picks
# it again on the final tree. A chain's first flop sits right behind its port, and in run slice-base-r11 it was
# clocked 46 ps after sign-off's reference (hold -36.1 ps at SS from scan_in[1]). The flow therefore repairs
# these ports' hold 50 ps past the target.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_reference -min -50 [get_ports {scan_in[*]}]
}
