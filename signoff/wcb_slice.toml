include = "signoff/wcb_slice.limits.toml"
design = "designs/wcb_slice.json"

# stage whose database is judged (-D stage=3_2_place for a placed one)
[vars]
stage = "6_final"

[files]
synth = "build/wcb_slice/1_synth.v"
odb = "build/wcb_slice/$stage.odb"
gds = "build/wcb_slice/6_final.gds"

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
