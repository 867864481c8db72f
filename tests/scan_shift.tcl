# Scan shift simulation

set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Shift-mode settings of each level, from its shift constraints. At the top
# the slices' chains run through their pins, slice k holding chains 3k to 3k + 2.
set levels {
  wcb_slice {clocks {core_clk} holds {scan_en 1} slices {}}
  wcb       {clocks {core_clk apb_pclk} holds {scan_en 1 scan_mode 1}
             slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}}
}
set slice_chain_count 3
set margin 64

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
  puts "scan_shift: could not run"
  exit 1
}

# Read the arguments
set level ""
set chain_files {}
set slice_chain_file ""
set work ""
set netlists {}
for {set k 0} {$k < $argc} {incr k} {
  set arg [lindex $argv $k]
  switch -- $arg {
    -level        { set level [lindex $argv [incr k]] }
    -chains       { lappend chain_files [lindex $argv [incr k]] }
    -slice_chains { set slice_chain_file [lindex $argv [incr k]] }
    -work         { set work [lindex $argv [incr k]] }
    default       { lappend netlists $arg }
  }
}
if {![dict exists $levels $level]} {
  give_up "level '$level' is not one of [dict keys $levels]"
}
set settings [dict get $levels $level]
if {[llength $netlists] == 0 || [llength $chain_files] == 0} {
  give_up "usage: -level LEVEL -chains FILE \[-slice_chains FILE\] \[-work DIR\] NETLIST..."
}
if {[llength [dict get $settings slices]] > 0 && $slice_chain_file eq ""} {
  give_up "level $level needs the slice's chain report (-slice_chains)"
}
foreach file [concat $netlists $chain_files [expr {$slice_chain_file eq "" ? {} : $slice_chain_file}]] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    give_up "$tool is not on PATH"
  }
}
if {$work eq ""} {
  set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_shift_[pid]]
}
file mkdir $work
puts "scan_shift: level $level, work folder $work"

# Kit cell models, read in place. They exist for RVT only; the netlists'
# LVT and SLVT cells have the same function and are renamed to RVT below.
set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set models {}
foreach name {asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
              asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v} {
  lappend models [file join $kit $name]
}
lappend models [file join $project_dir macros fakeregfile_64x64.v]
foreach file $models {
  if {![file readable $file]} {
    give_up "cell model $file is missing"
  }
}

# Read a chain report: chain domain flops first last
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  set header [gets $handle]
  if {$header ne "chain domain flops first last"} {
    give_up "$file: header '$header' not understood"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain domain flops first last]} {
      give_up "$file: line '$line' not understood"
    }
    # the flow writes Tcl-escaped names
    regsub -all {\\(.)} $first {\1} first
    regsub -all {\\(.)} $last {\1} last
    dict set chains $chain [list $domain $flops $first $last]
  }
  close $handle
  return $chains
}

# Chains of the level: the level's own, then each slice's through its pins
set chains [dict create]
foreach file $chain_files {
  dict for {chain row} [read_chains $file] {
    lassign $row domain flops first last
    dict set chains $chain [list $domain $flops {} $first $last]
  }
}
set slice_index 0
foreach slice [dict get $settings slices] {
  dict for {chain row} [read_chains $slice_chain_file] {
    lassign $row domain flops first last
    set top_chain [expr {$slice_index * $slice_chain_count + $chain}]
    if {[dict exists $chains $top_chain]} {
      give_up "chain $top_chain is in the level's report and in slice $slice"
    }
    dict set chains $top_chain [list $domain $flops $slice $first $last]
  }
  incr slice_index
}

# Copy the netlists, with every cell on its RVT model
set copies {}
set modules [dict create]
foreach file $netlists {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set renamed [regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text]
  set copy [file join $work netlist[llength $copies]_[file tail $file]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend copies $copy
  puts "scan_shift: $file, $renamed LVT or SLVT cells taken as RVT"

  # Count scan flops and instances per module
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
      dict set modules $module [dict create flops 0 children {} scan_high -1]
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> high]} {
      dict set modules $module scan_high $high
    } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
      if {[string match SDFH* $master]} {
        dict set modules $module flops [expr {[dict get $modules $module flops] + 1}]
      } else {
        dict with modules $module {
          lappend children $master
        }
      }
    }
  }
}
if {![dict exists $modules $level]} {
  give_up "no netlist defines module $level"
}

# Scan flops under the level, slices included
proc scan_flops {module} {
  global modules
  set count [dict get $modules $module flops]
  foreach child [dict get $modules $module children] {
    if {[dict exists $modules $child]} {
      incr count [scan_flops $child]
    }
  }
  return $count
}

# The chains must be exactly the level's scan ports
set high [dict get $modules $level scan_high]
if {$high < 0} {
  give_up "module $level has no scan_in bus"
}
set chain_count [expr {$high + 1}]
set all_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend all_chains $chain
}
result [expr {[lsort -integer [dict keys $chains]] eq $all_chains}] \
  "reports describe chains [lsort -integer [dict keys $chains]] of scan_in\[$high:0\]"
set reported 0
set longest 0
dict for {chain row} $chains {
  lassign $row domain flops
  incr reported $flops
  set longest [expr {max($longest, $flops)}]
}
set present [scan_flops $level]
result [expr {$reported == $present}] "chains hold $reported stages, the netlists $present scan flops"

# Write the device and the chain taps for the testbench
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}
set include [open [file join $work scan_chains.vh] w]
set ports {}
foreach clock [dict get $settings clocks] {
  lappend ports ".$clock\(clock\)"
}
dict for {port value} [dict get $settings holds] {
  lappend ports ".$port\(1'b$value\)"
}
lappend ports ".scan_in(scan_in)" ".scan_out(scan_out)"
puts $include "$level dut ([join $ports {, }]);"
puts $include "initial begin"
dict for {chain row} $chains {
  puts $include "  length\[$chain\] = [lindex $row 1];"
}
puts $include "end"
dict for {chain row} $chains {
  lassign $row domain flops slice first last
  set prefix [expr {$slice eq "" ? "dut" : "dut.$slice"}]
  puts $include "assign first_qn\[$chain\] = $prefix.[verilog_name $first].QN;"
  puts $include "assign last_qn\[$chain\] = $prefix.[verilog_name $last].QN;"
}
close $include

# Compile
set shift [expr {$longest + $margin}]
set binary [file join $work scan_shift.vvp]
set compile_log [file join $work compile.log]
puts "scan_shift: compiling [llength $copies] netlists with the kit's cell models"
set failed [catch {exec iverilog -g2012 -DCHAINS=$chain_count -DSHIFT=$shift -I $work -o $binary \
  [file join $project_dir tests scan_shift_tb.v] {*}$copies {*}$models >& $compile_log} message]
set said [split [string trim [exec cat $compile_log]] \n]
set errors [lsearch -all -inline -regexp $said {: error|[Ss]yntax error|Unknown module}]
if {$failed || [llength $errors] > 0} {
  puts [join [lrange $said 0 20] \n]
  give_up "iverilog did not compile the testbench (log $compile_log)"
}
puts "scan_shift: compiled, [llength $said] lines of warnings in $compile_log"

# Simulate, echoing progress
puts "scan_shift: shifting $shift bits into $chain_count chains (longest $longest, margin $margin)"
set pipe [open "|vvp -n $binary 2>@1"]
set said {}
while {[gets $pipe line] >= 0} {
  puts $line
  lappend said $line
}
if {[catch {close $pipe} message]} {
  give_up "vvp failed: $message"
}
if {[lsearch -regexp $said {^scan_shift_tb: done}] < 0} {
  give_up "the simulation did not finish"
}
set passed [llength [lsearch -all -regexp $said {^PASS chain}]]
result [expr {$passed == $chain_count}] "$passed of $chain_count chains shift as reported"

if {$failures > 0} {
  puts "scan_shift: $failures failed"
  exit 1
}
puts "scan_shift: all passed"
