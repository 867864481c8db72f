# Top settings

set design wcb
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$project_dir/constraints/wcb.func.sdc"}]
set sdc_shift "$project_dir/constraints/wcb.shift.sdc"

# Slice views, written by flow/wcb_slice/views.tcl from the placed slice
set slice_master wcb_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$project_dir/build/wcb_slice/views"}]
set slice_lef $slice_views/wcb_slice.lef

# Outline
#
# Eight slices in one row, S0 to S3 west in R0 and S4 to S7 east in MY,
# with their inner edges towards the centre:
#   end | S0 | ch | S1 | ch | S2 | ch | S3 | centre | S4 | ch | S5 | ch | S6 | ch | S7 | end
# The die is 2 ends + 8 slices + 6 channels + the centre wide, and one
# slice plus a margin north and south high. With the 84.24 x 102.06 um
# slice and a 45 um centre that is 760.75 x 106.38 um, 7.15 to 1; each
# 10 um more of centre adds 0.1 to the ratio. Every width is a multiple of
# 0.432 um (site, M3 and M5 pitches), and the margin of 2.16 um is a whole
# number of rows on the M4 pitch, so slice pins stay on the top's tracks.
#
# A channel carries one OR join per drain bit of its side (340 bits of
# OR2, about 30 um2) and repeaters: 5.184 um over 102 um holds that at
# under 10% and leaves M6 vias down to the slice pins. The centre takes the
# port registers, router, credits, tracker, drain and APB logic. It is
# sized from the top's scan netlist at a density of 50%, since repair adds
# buffers there and the placer spills what does not fit over the slices,
# and is never narrower than the 45 um of the plan's estimate (14,000
# cells): a cell area of 3,900 um2 over the 102 um slice height gives 76 um.
set slices_west {u_slice0 u_slice1 u_slice2 u_slice3}
set slices_east {u_slice4 u_slice5 u_slice6 u_slice7}
set slice_channel 5.184
set strip_end 5.184
set strip_centre 45.36
set centre_density 0.50
set strip_margin 2.16
set row_margin 0.27
set column_margin 0.216

# Keep-outs
#
# Rows are cut 0.54 um around each slice, so that top cells keep off the
# slice's edge pins and the tap rule still holds in the channels. The slices
# carry no placement halo, and global placement sees only their outline.
set slice_halo 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
#
# Store and fence ports take the north edge and the L2 ports the south
# edge, on M5, each over a span centred on the top's logic, where the port
# registers sit. Across the north span, going east: the vector store port,
# the fence port, the clock and reset at the middle, then the scalar store
# port. Across the south span: the L2 write port, then the acknowledge and
# snoop ports. The APB and scan ports take the west end on M4.
set pin_span 120.0
set pins_north_west {vst_valid vst_ready vst_addr vst_data vst_mask vst_ord vst_ord_id
  fnc_valid fnc_ready fnc_kind fnc_stream fnc_id fnc_done_valid fnc_done_id}
set pins_north_middle {core_clk core_rst_n}
set pins_north_east {sst_valid sst_ready sst_addr sst_data sst_mask sst_ord sst_ord_id}
set pins_south_west {l2w_valid l2w_ready l2w_addr l2w_last l2w_data l2w_mask l2w_id}
set pins_south_east {l2b_valid l2b_id snp_valid snp_ready snp_addr snp_id snp_ack_valid snp_ack_id}
set pins_west {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb
  apb_pprot apb_prdata apb_pready apb_pslverr scan_en scan_mode scan_in scan_out}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_depth 0.24
set pin_margin 2.16

# Power grid
#
# M1 and M2 follow the top's rows, with M5 straps where there are rows.
# M6 (horizontal) straps cross each slice's M5 supply pins, where they
# join it, and M7 (vertical) straps are the supply pins. A slice draws
# about 63 mA, 55 mA of it in its macro row. M6 pairs of 0.288 um
# therefore lie every 10.8 um and every 5.4 um over the macro row, which
# pdn.tcl finds in the slice's abstract, with one more pair just inside
# the north edge: 14 pairs
# over a slice take about 11% of M6's 1,695 tracks, against 8% with
# 10 pairs, and leave about 1,500 for the side buses. M7 carries no signal
# over the slices, so an M7 strap of 0.544 um stands over every slice
# supply pin column (pdn.tcl reads their places from the slice's
# abstract), beside a regular pattern every 10.8 um over the channels, the
# centre and the ends; pins too close for a strap each get a pair 0.34 um
# apart centred over both. The M5 straps in the channels and the centre are
# 0.216 um wide, since the channels' repeaters draw their current through
# them, and reach the core's edge, so that the rails of the boundary rows
# at the north and south edges meet a strap of their own net (the north
# row's VSS rail met none and dropped 5.27%, record 23).
set pdn_m5_width 0.216
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 1.2
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 10.8
set pdn_m6_count 10
set pdn_m6_edge 0.074
set pdn_m7_width 0.544
set pdn_m7_spacing 0.128
set pdn_m7_pitch 10.8
set pdn_m7_offset 5.4
set pdn_slice_m7_width 0.544
set pdn_slice_m7_spacing 0.34

# The kit's M6 to M7 vias stand 34 nm apart against the 45 nm that the
# rules ask, so the cuts are spaced by hand.
set pdn_m6_m7_cut_pitch 0.078

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7
set routing_adjustment 0.25
set upper_routing_adjustment 0.10

# Repair at global route keeps 10 ps of setup and hold in hand. Its hold
# buffers have no routes while it times them, so the routed top is
# repaired once more on extracted wires. A hold margin of 25 ps here cost
# about 40 ps of setup. The routed repair keeps 10 ps of setup, since
# sign-off read T4's input path from vst_addr[20] 6 ps worse than the
# finish stage did (record 39).
set route_setup_margin 10
set route_hold_margin 10
set routed_setup_margin 10
set routed_hold_margin 5

# Placement
#
# The centre holds most of the top's cells at 50% and more after repair.
# At a target density of 0.55 and 0.65 global placement diverged
# (GPL-0305) with the overflow stuck near 1.0. At 0.70 the overflow falls
# to about 0.21 by the 350th iteration and then the wirelength grows
# sevenfold, and the run ends in GPL-0305 or is reverted. Global placement
# therefore stops at an overflow of 0.25, and the cells still overlapping
# are pulled into the centre and legalized.
set place_density 0.70
set place_overflow 0.25
set legalize_reach {200 40}
set max_wire_length 100
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {core_clk apb_pclk}

# Ports that the functional SDC holds constant, with their values: slew
# repair lifts them for its own run (repair_design_uncased). scan_mode's
# net from its pin at the west end to the centre reached 0.78 ns at SS
# with its buffer at the pin, since repair_design saw no slew (record 24).
set case_ports {scan_mode 0}
set scan_enable scan_en
set scan_domains {core_clk {24 25 26 27} apb_pclk {28}}
set scan_exclude {*_sync.* *u_core_reset.* *u_apb_reset.*}
set scan_buffer BUFx2_ASAP7_75t_R

# Clock tree
#
# Leaves take at most 16 sinks within 30 um, as in the slice. Hold is
# repaired to 10 ps at both corners.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L

# The slices' own tree is built by hand from BUFx12, with a BUFx8 beside
# each slice's clock pin.
set cts_leaf_buffer BUFx8_ASAP7_75t_L
set reset_delay_buffer HB4xp67_ASAP7_75t_R
set cts_cluster_size 16
set cts_cluster_diameter 30
set hold_margin 10
