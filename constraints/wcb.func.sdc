# Brackley-WCB top, functional mode

# core clock
create_clock -name core_clk -period 1066.67 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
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
# Hold scan_mode low: the reset bypass that it selects is timed in shift mode.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::SIGNOFF_MODE]} {
  # Hold scan_en low in sign-off only: the flow leaves it free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow scan_en stays free but is static in this mode, so its paths
  # to the enable pins up to 780 um away are held to the shift clock's period.
  set_max_delay 10000 -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# references for port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# store and ordering ports on the north edge
set north_inputs [get_ports {vst_* sst_* fnc_*} -filter "direction == input"]
set north_outputs [get_ports {vst_* sst_* fnc_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 430 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 430 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# L2 write, acknowledge and snoop ports on the south edge
set south_inputs [get_ports {l2w_* l2b_* snp_*} -filter "direction == input"]
set south_outputs [get_ports {l2w_* l2b_* snp_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 480 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 480 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# APB at the west end
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports switch only in test modes. Here they get 100 ps, which leaves
# most of the period to the wires from the west end to the far slices.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# chain 28 and the enables in the APB domain
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -max 100 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[28]}]

# In this mode scan_en is 0 (case analysis in sign-off, and the testbench
# holds it low), so no scan flop selects its SI input and the chains carry no
# data: a chain's input reaches only unselected SI pins, and its output is read
# only by the tester in shift mode. The chains run up to 780 um from the west
# end to the far slices, which no core cycle covers, so they are held to the
# shift clock's period here instead; a false path would leave their ends
# unconstrained.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they have no input delay. Bound the assertion to one
# core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# The synchronizers resolve the release, so no hold check applies to it.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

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
