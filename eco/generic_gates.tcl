# Slice in generic gates, before mapping
yosys -import

# read the RTL as the flow's synthesis does
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -overwrite -setattr liberty_cell -lib $kit/fakeregfile_64x64.lib
read_liberty -overwrite -setattr liberty_cell -lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang --top wcb_slice --ignore-assertions {*}$::env(VERILOG_FILES)
hierarchy -check -top wcb_slice

# Elaborate and optimize flat without ABC, so that the gates follow the RTL's
# own structure and a local change stays local.
synth -flatten -top wcb_slice -noabc
opt -purge
opt_clean -purge
tee -o $::env(OUT) stat
