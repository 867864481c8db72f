# Gcell maze guides around macros

namespace eval guides {}

# Guides around the macros for one net, by a maze search on the gcell grid
#
# A net whose guide crosses a macro where the planner above finds no
# detour (another guide of the net in the stretch, or a run that ends
# inside the macro) keeps shorting against the macro in every reroute:
# _02592_ on S3's route (record 37) ran on M4 along the valid macro's
# north half at y 30.1 um through the route's resume round. Each pin is
# joined to the tree of the pins before it by the cheapest gcell path that
# enters no gcell touching a macro, each step costing as the detours above
# and each bend as bend steps more, since a staircase of equal length would
# give the detailed router a via at every step. Runs take both layers of their direction, and corners and pins every
# layer from M2 to M5 with the vias between. Returns 1 with the net's guides
# replaced, or 0 with them kept where a pin cannot be reached.
proc guides::maze {block net {window 40} {bend 4}} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set nx [llength $xs]
  set ny [llength $ys]
  set cell_x [concat $xs [$die xMax]]
  set cell_y [concat $ys [$die yMax]]
  foreach name {M1 M2 M3 M4 M5} {
    set layer($name) [$tech findLayer $name]
  }

  # pin cells, the driver first
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cell [list [cell_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [cell_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} {
      set pins [linsert $pins 0 $cell]
    } else {
      lappend pins $cell
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [cell_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [cell_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] < 2} {
    return 0
  }

  # search window around the pins
  set is {}
  set js {}
  foreach p $pins {
    lappend is [lindex $p 0]
    lappend js [lindex $p 1]
  }
  set i_lo [expr {max(0, [tcl::mathfunc::min {*}$is] - $window)}]
  set i_hi [expr {min($nx - 1, [tcl::mathfunc::max {*}$is] + $window)}]
  set j_lo [expr {max(0, [tcl::mathfunc::min {*}$js] - $window)}]
  set j_hi [expr {min($ny - 1, [tcl::mathfunc::max {*}$js] + $window)}]

  # gcells touching a macro
  array set closed {}
  foreach m [macro_boxes $block] {
    lassign $m name a0 b0 a1 b1
    for {set i [cell_of $xs $a0]} {$i <= [cell_of $xs [expr {$a1 - 1}]]} {incr i} {
      for {set j [cell_of $ys $b0]} {$j <= [cell_of $ys [expr {$b1 - 1}]]} {incr j} {
        set closed($i,$j) 1
      }
    }
  }

  # join each pin to the tree
  array set tree {}
  array set links {}
  lassign [lindex $pins 0] i j
  set tree($i,$j) 1
  foreach pin [lrange $pins 1 end] {
    lassign $pin ti tj
    if {[info exists tree($ti,$tj)]} {
      continue
    }
    array unset cost
    array unset from
    array unset bucket
    array set cost {}
    array set from {}
    array set bucket {}
    foreach key [array names tree] {
      foreach d {h v} {
        set cost($key,$d) 0
        lappend bucket(0) $key,$d
      }
    }
    set level 0
    set top 0
    set found ""
    while {$level <= $top && $found eq ""} {
      if {![info exists bucket($level)]} {
        incr level
        continue
      }
      set queue $bucket($level)
      unset bucket($level)
      foreach state $queue {
        if {$cost($state) != $level} {
          continue
        }
        lassign [split $state ,] i j d
        if {$i == $ti && $j == $tj} {
          set found $state
          break
        }
        foreach {di dj dir} {1 0 h -1 0 h 0 1 v 0 -1 v} {
          set ni [expr {$i + $di}]
          set nj [expr {$j + $dj}]
          if {$ni < $i_lo || $ni > $i_hi || $nj < $j_lo || $nj > $j_hi} {
            continue
          }
          if {[info exists closed($ni,$nj)] && !($ni == $ti && $nj == $tj)} {
            continue
          }
          if {$dir eq "h"} {
            set r [expr {[$grid getCapacity $layer(M2) $ni $nj] - [$grid getUsage $layer(M2) $ni $nj]
                         + [$grid getCapacity $layer(M4) $ni $nj] - [$grid getUsage $layer(M4) $ni $nj]}]
          } else {
            set r [expr {[$grid getCapacity $layer(M3) $ni $nj] - [$grid getUsage $layer(M3) $ni $nj]
                         + [$grid getCapacity $layer(M5) $ni $nj] - [$grid getUsage $layer(M5) $ni $nj]}]
          }
          set c [expr {$level + [step $r] + ($dir eq $d ? 0 : $bend)}]
          set next $ni,$nj,$dir
          if {![info exists cost($next)] || $c < $cost($next)} {
            set cost($next) $c
            set from($next) $state
            lappend bucket($c) $next
            if {$c > $top} {
              set top $c
            }
          }
        }
      }
      incr level
    }
    if {$found eq ""} {
      return 0
    }
    set state $found
    while {![info exists tree([join [lrange [split $state ,] 0 1] ,])]} {
      set back $from($state)
      set key [join [lrange [split $state ,] 0 1] ,]
      set back_key [join [lrange [split $back ,] 0 1] ,]
      set links($key,$back_key) 1
      set links($back_key,$key) 1
      set tree($key) 1
      set state $back
    }
  }

  # each tree cell's directions
  array set dirs {}
  foreach key [array names tree] {
    lassign [split $key ,] i j
    set d {}
    if {[info exists links($key,[expr {$i - 1}],$j)] || [info exists links($key,[expr {$i + 1}],$j)]} {
      lappend d h
    }
    if {[info exists links($key,$i,[expr {$j - 1}])] || [info exists links($key,$i,[expr {$j + 1}])]} {
      lappend d v
    }
    set dirs($key) $d
  }
  foreach p $pins {
    set dirs([join $p ,]) {h v pin}
  }

  # guides: runs on both layers of their direction, corners and pins on
  # every layer with vias
  set new {}
  foreach key [array names tree] {
    lassign [split $key ,] i j
    set x0 [lindex $cell_x $i]
    set x1 [lindex $cell_x [expr {$i + 1}]]
    set y0 [lindex $cell_y $j]
    set y1 [lindex $cell_y [expr {$j + 1}]]
    set d $dirs($key)
    set layers {}
    if {"h" in $d} {
      lappend layers M2 M2 M4 M4
    }
    if {"v" in $d} {
      lappend layers M3 M3 M5 M5
    }
    if {[llength $d] > 1} {
      lappend layers M2 M3 M3 M4 M4 M5
    }
    if {"pin" in $d} {
      lappend layers M1 M1 M1 M2
    }
    foreach {ln vn} $layers {
      lappend new [list $ln $vn $x0 $y0 $x1 $y1]
    }
  }
  $net clearGuides
  foreach guide $new {
    lassign $guide ln vn x0 y0 x1 y1
    odb::dbGuide_create $net $layer($ln) $layer($vn) [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return 1
}
