include = "signoff/wcb_slice.limits.toml"
design = "designs/wcb_slice_eco.json"

# The ECO revision: the patched RTL and bench that `make eco-rtl` writes to
# build/eco, and the database of the ECO stage on the signed-off base slice.
[vars]
stage = "6_final"

[files]
synth = "build/wcb_slice_eco/1_synth.v"
odb = "build/wcb_slice_eco/$stage.odb"
gds = "build/wcb_slice_eco/6_final.gds"

# The ECO stage names every cell that it adds eco_*, hold and repair buffers
# included, and neither moves nor removes a base cell, so nothing that the
# table keeps changes. Added cells are no change of placement: an except
# list for them fails as matching no change. The count of added, moved and
# resized cells is held to 400 by eco/count_cells.py.
[frozen]
start = "build/wcb_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO revision changes only the merge-allowed terms, by moving pins and adding eco_* cells, so the base keeps its ports, pins, outline, clock tree and every cell's place"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/wcb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_slice.shift.sdc"]

# Port budgets toward the top's centre, derived in the functional SDC: launch
# and capture registers up to 290 um away, 510 ps of buffered wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.58]
output_ns = [0.0, 0.6]

# scan shift: the tester's 4 ns of the 10 ns shift clock on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode, as at the top's pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; the RTL ties scan_out low"
