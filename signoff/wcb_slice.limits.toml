# Brackley-WCB slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size 25,000 cells; ceiling at twice that
cells = 50000

[limits]
# half of the 2% per rail; the top takes the other half
ir_drop_pct = 1.0

# core clock, 937.5 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for the drop analysis (estimate)
[power]
macro_mw.fakeregfile_64x64 = 2.5

# outline at 52% utilization: (cell area after scan, taps, clock tree and
# repair + five macros) / 0.52 gives 89.4 x 108.5 um (9,706 um2); 1% over that
[[goal]]
figure = "die_area_um2"
max = 9800
