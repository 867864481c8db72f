# Brackley-WCB top, scan shift mode

# clocks at the test rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold scan_mode high: the resets then come straight from their pins.
set_case_analysis 1 [get_ports scan_mode]
if {[info exists ::SIGNOFF_MODE]} {
  # Hold scan_en high in sign-off only: the flow leaves it free, so that capture paths are timed too.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# references for port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# The tester drives and samples every port at 4 ns of the 10 ns shift clock.
# In scan mode the resets bypass their synchronizers, so the tester drives
# them like data.
set core_inputs [get_ports {vst_* sst_* fnc_* l2w_* l2b_* snp_* core_rst_n} -filter "direction == input"]
set core_outputs [get_ports {vst_* sst_* fnc_* l2w_* l2b_* snp_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB port
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains of the core domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# chain 28 and the enables in the APB domain
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[28]}]

# settings and status between the clocks
# Only the settings and status handshakes cross: each request or acknowledge
# passes a two-flop synchronizer, and the data beside it is held in a transfer
# register until the synchronized request has been seen. Bound every such path
# to less than one core cycle, so that the held data settles before the
# request can be taken.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The synchronizers resolve these crossings, so no hold check applies to them.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The status report and the acknowledges cross back the same way, under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# No hold check applies to them either, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
