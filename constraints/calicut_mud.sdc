# Calicut-MUD top-level constraints

source /opt/signoff/sdc.tcl

# Times in ps, capacitances in fF. sdc_mode (func, scan_shift or flow) comes from the file that reads this one:
# LEVEL.func.sdc, LEVEL.scan_shift.sdc, or the flow's copy, which leaves scan_en and test_mode free.

# core_clk and fab_clk
set shift [expr {$sdc_mode eq "scan_shift"}]
set core_period [expr {$shift ? 10000.0 : 909.0}]
set fab_period [expr {$shift ? 10000.0 : 2500.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
  # Hold the core reset released, as the tester does while it shifts; test_mode passes it straight to the logic
  set_case_analysis 1 [get_ports core_rst_n]
  # Hold the fabric reset released while shifting, for the same reason
  set_case_analysis 1 [get_ports fab_rst_n]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Budgets in scan shift: 2 ns each way on every port
# Budgets in function: feeds 400, LLR port 450, AHB-Lite 1100, test ports 400
if {$shift} {
  set feed_in 2000
  set llr_in 2000
  set llr_out 2000
  set ahb_in 2000
  set ahb_out 2000
  set test_in 2000
  set test_out 2000
} else {
  set feed_in 400
  set llr_in 450
  set llr_out 450
  set ahb_in 1100
  set ahb_out 1100
  set test_in 400
  set test_out 400
}
set core_reference [at_mean_arrival core_clk]
set fab_reference [at_mean_arrival fab_clk]

# Beam feeds
set feeds [get_ports {feed*_sample[*] feed*_valid feed*_slot}]
set_input_delay {*}$core_reference -max $feed_in $feeds
set_input_delay {*}$core_reference -min 0 $feeds

# LLR port
set_input_delay {*}$core_reference -max $llr_in [get_ports llr_ready]
set_input_delay {*}$core_reference -min 0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_output_delay {*}$core_reference -max $llr_out $llr_outputs
set_output_delay {*}$core_reference -min 0 $llr_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_reference -max $ahb_in $ahb_inputs
set_input_delay {*}$fab_reference -min 0 $ahb_inputs
set_output_delay {*}$fab_reference -max $ahb_out $ahb_outputs
set_output_delay {*}$fab_reference -min 0 $ahb_outputs

# Scan chains 0 to 16 on core_clk, chain 17 on fab_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_reference -max $test_in $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $test_out $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$fab_reference -max $test_in [get_ports {scan_in[17]}]
set_input_delay {*}$fab_reference -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$fab_reference -max $test_out [get_ports {scan_out[17]}]
set_output_delay {*}$fab_reference -min 0 [get_ports {scan_out[17]}]

# Scan enable and test mode reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $test_in $test_controls
set_input_delay {*}$core_reference -min 0 $test_controls
set_input_delay {*}$fab_reference -max $test_in -add_delay $test_controls
set_input_delay {*}$fab_reference -min 0 -add_delay $test_controls

# The flow times scan_en and test_mode from the port itself within ten core periods (9.09 ns), the nearest multiple
# to the 10 ns scan clock: they are constant in functional mode and change only at the scan clock's pace. Both
# sign-off modes hold them by case analysis, so this reaches the flow alone. Timed at one core period, some 4,000
# paths from scan_en to the slices' and the top's scan-enable pins missed by up to 910 ps and took most of the
# top's repair effort (runs top-base-r9 and top-base-cts-r10), while neither sign-off mode times them.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_reference -max 0 $test_controls
  set_input_delay {*}$fab_reference -max 0 -add_delay $test_controls
  # A bound from the ports, rather than a multicycle, so that it also replaces the one-period bound on the
  # fabric-to-core crossing, which their fabric-clock input delay would otherwise meet
  set_max_delay [expr {10 * $core_period}] -from $test_controls
}

# Resets
# Each reset is asserted asynchronously at its synchronizer, so it has no input delay.
# Bound the core reset to one core period instead
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Leave out hold on the core reset, which is asynchronous
set_false_path -hold -from [get_ports core_rst_n]
# Bound the fabric reset to one fabric period
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Leave out hold on the fabric reset, which is asynchronous
set_false_path -hold -from [get_ports fab_rst_n]

# Crossings between core_clk and fab_clk
# Every crossing is a two-flop synchronizer or a handshake whose held data is loaded before its request toggles.
set crossing_bound [expr {min($core_period, $fab_period)}]
# Bound core-to-fabric crossings to one core period, so that held data settles before the request is sampled
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Leave out hold on core-to-fabric crossings, whose clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bound fabric-to-core crossings to one core period, for the same reason
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Leave out hold on fabric-to-core crossings
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
