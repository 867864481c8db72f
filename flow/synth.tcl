# Yosys synthesis of one level
yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/lib

# unpack the slow-corner logic libraries
set logic_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_VT_SS_nldm_211120 INVBUF_VT_SS_nldm_220122 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120} {
    set name asap7sc7p5t_[string map [list VT $vt] $group].lib
    if {![file exists $out/lib/$name]} {
      exec gzip -dc $kit/$name.gz > $out/lib/$name.part
      file rename -force $out/lib/$name.part $out/lib/$name
    }
    lappend logic_libs $out/lib/$name
  }
}
set flop_lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set seq_libs [list $flop_lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs [list $kit/fakeregfile_64x64.lib]
set all_libs [concat $logic_libs $seq_libs $macro_libs]

# read cells and macros as black boxes
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL of this level
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set slang_args [list --top $level --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $level

# Mark each register's own wire, so that flattening keeps it in preference to
# the names of the nets it drives, and the flops below are named after it.
setattr -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# elaborate and optimize flat
# The Kogge-Stone carry map replaces the ripple carry of every adder and comparator.
synth -flatten -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# name each flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# map flops
# DFFHQx4 has no scan twin, so plain flops go to DFFHQN, which the scan step swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* CKINVDC*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# map logic for the least delay
# No delay target is given: with one, ABC recovered area on paths that its
# load model underrates, and the slice's path from the write register to the
# drain select missed by 26 ps, against 289 ps to spare without.
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constr

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# report cells, flops and area
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out/1_synth.stat.txt stat {*}$stat_args
set report [tee -q -s result.string stat {*}$stat_args t:*_ASAP7_75t_*]
regexp {Chip area for module [^:]*: ([0-9.]+)} $report match cell_area
set report [tee -q -s result.string stat {*}$stat_args t:fakeregfile_64x64]
set macro_area 0.0
regexp {Chip area for module [^:]*: ([0-9.]+)} $report match macro_area
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set buffers [llength [tee -q -s result.string select -list t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]]
set ties [llength [tee -q -s result.string select -list t:TIE*_ASAP7_75t_*]]
set flops [llength [tee -q -s result.string select -list t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]]
set synchronizers [llength [tee -q -s result.string select -list t:DFFASRHQN*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set macros [llength [tee -q -s result.string select -list t:fakeregfile_64x64]]
set handle [open $out/1_synth.stat.txt a]
puts $handle "\nSummary of $level"
puts $handle [format "  %-32s %8d" "cells" $cells]
puts $handle [format "  %-32s %8d" "buffers" $buffers]
puts $handle [format "  %-32s %8d" "ties" $ties]
puts $handle [format "  %-32s %8d" "logic cells (no buffers, ties)" [expr {$cells - $buffers - $ties}]]
puts $handle [format "  %-32s %8d" "flops" $flops]
puts $handle [format "  %-32s %8d" "synchronizer flops" $synchronizers]
puts $handle [format "  %-32s %8d" "SLVT cells" $slvt]
puts $handle [format "  %-32s %8d" "macros" $macros]
puts $handle [format "  %-32s %8.1f" "cell area (um2)" $cell_area]
puts $handle [format "  %-32s %8.1f" "macro area (um2)" $macro_area]
close $handle

# Drop the parameters of black-box instances, which OpenSTA can't read. The
# level below is hardened with its defaults, since the top sets none.
foreach module $blackboxes {
  set instances [tee -q -s result.string select -list t:$module]
  if {$instances eq ""} {
    continue
  }
  set text [tee -q -s result.string dump [lindex $instances 0]]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
