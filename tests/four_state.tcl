# Four-state simulation of the top after reset

set project_dir [file normalize [file join [file dirname [info script]] ..]]

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}
proc give_up {what} {
  puts "FAIL $what"
  puts "four_state: could not run"
  exit 1
}

# Read the arguments
set work ""
set case ""
set plusargs {}
for {set k 0} {$k < $argc} {incr k} {
  set arg [lindex $argv $k]
  switch -- $arg {
    -work   { set work [lindex $argv [incr k]] }
    -case   { set case [lindex $argv [incr k]] }
    -idle_x { lappend plusargs +idle_x }
    default { give_up "usage: \[-work DIR\] \[-case FILE\] \[-idle_x\]" }
  }
}
foreach tool {iverilog vvp sed} {
  if {[auto_execok $tool] eq ""} {
    give_up "$tool is not on PATH"
  }
}
if {$work eq ""} {
  set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] four_state_[pid]]
}
set work [file normalize $work]
file mkdir $work
if {$case ne ""} {
  set case [file normalize $case]
}
puts "four_state: work folder $work, iverilog [auto_execok iverilog]"

# Copy the top's RTL, so that a case can change the copy
cd $project_dir
if {[catch {exec sh flow/rtl_files.sh wcb} listed]} {
  give_up "flow/rtl_files.sh wcb: $listed"
}
file delete -force $work/rtl
file mkdir $work/rtl
set sources {}
foreach file $listed {
  file copy $file $work/rtl
  lappend sources $work/rtl/[file tail $file]
}
puts "four_state: [llength $sources] RTL files of wcb copied"

# Apply a case: lines of FILE SED-EXPRESSION, each of which must change its file
if {$case ne ""} {
  if {![file readable $case]} {
    give_up "case $case is missing"
  }
  set handle [open $case]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(.+)$} $line -> file expression]} {
      give_up "case line '$line' not understood"
    }
    set copy $work/rtl/[file tail $file]
    if {![file exists $copy]} {
      give_up "case names $file, which is not in the RTL of wcb"
    }
    set before [exec cat $copy]
    exec sed -i -e $expression $copy
    if {[exec cat $copy] eq $before} {
      give_up "case: '$expression' changes nothing in $file"
    }
    puts "case: $file changed by '$expression'"
  }
}

# Watch every 1-bit output and every valid, ready, ack or request output
set handle [open $work/rtl/wcb.v]
set top [read $handle]
close $handle
set watched {}
foreach line [split $top \n] {
  if {[regexp {^\s*output\s+(?:reg\s+)?(\[\d+:\d+\]\s+)?(\w+)} $line -> range name]} {
    if {$range eq "" || [regexp {(valid|ready|ack|req)$} $name]} {
      lappend watched $name
    }
  }
}
if {[llength $watched] == 0} {
  give_up "no outputs found in wcb.v"
}
puts "four_state: watching [join $watched {, }]"
set include [open $work/four_state_watch.vh w]
puts $include "localparam WATCHED = [llength $watched];"
puts $include "initial begin"
set index 0
foreach name $watched {
  puts $include "  watched_name\[$index\] = \"$name\";"
  incr index
}
puts $include "end"
foreach clock {core_clk apb_pclk} checking {core_checking apb_checking} {
  puts $include "always @(negedge $clock) begin"
  puts $include "  if ($checking) begin"
  set index 0
  foreach name $watched {
    if {[string match apb_* $name] == ($clock eq "apb_pclk")} {
      puts $include "    watch($index, $name);"
    }
    incr index
  }
  puts $include "  end"
  puts $include "end"
}
for {set slice 0} {$slice < 8} {incr slice} {
  for {set macro 0} {$macro < 4} {incr macro} {
    set slot [expr {4 * $slice + $macro}]
    set port "dut.u_slice$slice.data_macro\[$macro\].u_data.u_macro"
    puts $include "assign macro_write\[$slot\] = $port.wen_in;"
    puts $include "assign macro_data\[64*$slot +: 64\] = $port.wdata_in;"
    puts $include "assign macro_mask\[64*$slot +: 64\] = $port.wmask_in;"
  }
}
close $include

# The clock gate wrapper holds the kit's ICG cell and the drain joins its
# OR2 cells, whose models and primitives are read in place
set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set models [list $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $project_dir/macros/fakeregfile_64x64.v]
foreach file $models {
  if {![file readable $file]} {
    give_up "model $file is missing"
  }
}

# Compile
set binary $work/four_state.vvp
set compile_log $work/compile.log
puts "four_state: compiling"
set failed [catch {exec iverilog -g2012 -I $work -o $binary $project_dir/tests/four_state_tb.v {*}$sources \
  {*}$models >& $compile_log} message]
set said [split [string trim [exec cat $compile_log]] \n]
if {$failed} {
  puts [join [lrange $said 0 20] \n]
  give_up "iverilog did not compile the testbench (log $compile_log)"
}
puts "four_state: compiled, [llength [lsearch -all -regexp $said .]] lines of warnings in $compile_log"

# Simulate, echoing progress
set pipe [open "|vvp -n $binary $plusargs 2>@1"]
set said {}
while {[gets $pipe line] >= 0} {
  puts $line
  lappend said $line
}
if {[catch {close $pipe} message]} {
  give_up "vvp failed: $message"
}
if {[lsearch -regexp $said {^four_state_tb: done}] < 0} {
  give_up "the simulation did not finish"
}
set asserted [llength [lsearch -all -regexp $said {^ERROR}]]
result [expr {$asserted == 0}] "$asserted assertions of the RTL failed"
set reported [llength [lsearch -all -regexp $said {^(PASS \S+ known|FAIL \S+ X or Z)}]]
result [expr {$reported == [llength $watched]}] "$reported of [llength $watched] control outputs reported"
incr failures [llength [lsearch -all -regexp $said {^FAIL}]]

if {$failures > 0} {
  puts "four_state: $failures failed"
  exit 1
}
puts "four_state: all passed"
