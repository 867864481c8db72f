# Brackley-WCB top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 14,000 cells of the top's own logic; ceiling at twice that
cells = 28000

[limits]
# half of the 2% per rail; each slice takes the other half
ir_drop_pct = 1.0

# core clock, 937.5 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.035]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge: store and fence ports, the cluster adjacent
[[timing.port]]
name = ["vst_*", "sst_*", "fnc_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# south edge: L2 write, acknowledge and snoop ports
[[timing.port]]
name = ["l2w_*", "l2b_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# west end: APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: every port at the APB's budget of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# one 32-byte beat per cycle in and out, from the bench's sustained workload
[[goal]]
figure = "bench_in_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_out_beats_per_cycle"
min = 0.99

# strip outline from eight slices at 52% utilization, six channels, the
# centre and margins: 830.3 x 112.9 um (93,708 um2); under 1% over that
[[goal]]
figure = "die_area_um2"
max = 94500
