# Slice, functional mode

# core clock
create_clock -name core_clk -period 1066.67 [get_ports core_clk]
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
  # Hold scan_en low in sign-off only: the flow leaves it free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow scan_en stays free but is static in this mode, so its paths
  # to the 4,000 enable pins are held to the shift clock's period.
  set_max_delay 10000 -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# reference for port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Inputs come from launch registers at the top's centre, up to 290 um away:
# 70 ps clock-to-output at SS plus 510 ps of buffered wire gives 580 ps, and
# the slice's input register by the pin has the rest of the cycle. The
# nearest slice sits by the centre, where 25 ps of clock-to-output at FF and
# a short wire give 30 ps at least.
set store_slot [get_ports {st_* mk_valid mk_close* sn_valid sn_line* rel_*}]
set_input_delay {*}$outside -max 580 $store_slot
set_input_delay {*}$outside -min 30 $store_slot

# settings, drain grant, reset and slice number
set control_inputs [get_ports {watermark* timeout* dr_grant rst_n slice_id*}]
set_input_delay {*}$outside -max 580 $control_inputs
set_input_delay {*}$outside -min 30 $control_inputs

# Outputs go to capture registers at the centre over the same 510 ps of wire.
# The drain bus passes up to three OR joins in the channels (60 ps), and the
# capture register needs 30 ps of setup, so every output gets 600 ps. The
# nearest capture register may sample at once, so the minimum is 0.
set drain_outputs [get_ports {dr_req dr_valid dr_line* dr_data* dr_mask* dr_last dr_stream dr_epoch* dr_release}]
set_output_delay {*}$outside -max 600 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# reports to the centre
set report_outputs [get_ports {mk_done sn_done alloc_* credit_*}]
set_output_delay {*}$outside -max 600 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# Scan ports are wired to the top's pins without registers. They switch only
# in test modes, and the data ports' budgets keep them within reach of the
# top's pins in this mode too.
set_input_delay {*}$outside -max 580 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
