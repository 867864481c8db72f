# Slice, scan shift mode

# core clock at the test rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its delays get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test control
if {[info exists ::SIGNOFF_MODE]} {
  # Hold scan_en high in sign-off only: the flow leaves it free, so that capture paths are timed too.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# reference for port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The tester drives and samples every port at 4 ns of the 10 ns shift clock.
set data_inputs [get_ports {st_* mk_valid mk_close* sn_valid sn_line* rel_* watermark* timeout* dr_grant rst_n slice_id*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {dr_req dr_valid dr_line* dr_data* dr_mask* dr_last dr_stream dr_epoch* dr_release mk_done sn_done alloc_* credit_*}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan ports
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
