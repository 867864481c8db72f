include = "signoff/wcb.limits.toml"
patience = 3
design = "designs/wcb.json"

# stage whose database is judged, and the slice's views
[vars]
stage = "6_final"
slice_views = "build/wcb_slice/views"

[files]
synth = "build/wcb/1_synth.v"
odb = "build/wcb/$stage.odb"
gds = "build/wcb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb.shift.sdc"]

# Scan ports carry no data in the functional mode, where the SDC gives them
# 100 ps, leaving most of the period to the wires from the west end to the
# far slices.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The top's layout reads the slice's abstract without its M5 obstruction and
# blocks the slice's M5 itself (the floorplan and power grid stages).
[[macro]]
name = "wcb_slice"
lef = "build/wcb/wcb_slice.routing.lef"
gds = "build/wcb_slice/6_final.gds"
lib = { slow = "$slice_views/wcb_slice_slow.lib", typical = "$slice_views/wcb_slice_typical.lib", fast = "$slice_views/wcb_slice_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB domain's reset synchronizer"

# In shift mode scan_mode bypasses both synchronizers, and the tester drives the
# resets in step with the shift clock.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan mode takes the resets straight from their pins, as the tester drives them"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.set_req_q", "u_apb_regs.stat_ack_q"]
reason = "settings request and status acknowledge, levels of the APB domain into two-flop synchronizers of the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.set_ack_q", "u_settings.fetch_q", "u_settings.stat_req_q"]
reason = "settings acknowledge, fetch request and status request, levels of the core domain into two-flop synchronizers of the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.set_data_q", "u_settings.report_q"]
reason = "transfer registers, held from before their request rises until its acknowledge, and taken only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; the RTL ties the top's scan_out low and wires the slices' chains to their pins"

# scan data in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, carried from the top's pins to the slices' chains; with scan_en low no register takes it in this mode"

# APB bits that the registers do not use
[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
  "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31:16 read zero in every register but ID, whose value has these bits clear (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "apb_pprot is ignored, and no writable register holds bits 31:16 (interface specification, Registers)"
