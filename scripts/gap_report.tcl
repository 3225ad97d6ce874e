# Cell density and global-route overflow in the north gap between the table pairs, and in the
# table and capture channels.
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc macro_box {pattern} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "gap report: no macro $pattern"
}

# WINDOWS
set core [$block getCoreArea]
set top [expr {[$core yMax] / double($dbu)}]
lassign [macro_box *u_align.u_macro] align_x1 align_y1 align_x2 align_y2
lassign [macro_box *u_nco.u_macro] nco_x1 nco_y1 nco_x2 nco_y2
lassign [macro_box *u_slope.u_macro] slope_x1 slope_y1 slope_x2 slope_y2
lassign [macro_box *u_offset.u_macro] offset_x1 offset_y1 offset_x2 offset_y2
lassign [macro_box *u_capture_a.u_macro] capture_a_x1 capture_a_y1 capture_a_x2 capture_a_y2
lassign [macro_box *u_capture_b.u_macro] capture_b_x1 capture_b_y1 capture_b_x2 capture_b_y2
set windows [list \
  north_gap [list $align_x2 $align_y1 $slope_x1 $top] \
  west_table_channel [list $align_x1 $align_y2 $align_x2 $nco_y1] \
  east_table_channel [list $slope_x1 $slope_y2 $slope_x2 $offset_y1] \
  capture_channel [list $capture_a_x1 $capture_a_y2 $capture_a_x2 $capture_b_y1]]

# DENSITY
set area {}
foreach {name box} $windows {
  dict set area $name 0.0
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {name window} $windows {
    lassign $window x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set master [$inst getMaster]
      dict set area $name [expr {[dict get $area $name] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
}

# OVERFLOW
set overflow {}
foreach {name box} $windows {
  dict set overflow $name 0
}
set total 0
# The router writes its congestion report only where overflow remains.
set routed [expr {[info exists ::env(CONGESTION)]}]
if {$routed && [file exists $::env(CONGESTION)]} {
  set file [open $::env(CONGESTION)]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx1 by1 bx2 by2]} {
      incr total $count
      set x [expr {($bx1 + $bx2) / 2.0}]
      set y [expr {($by1 + $by2) / 2.0}]
      foreach {name window} $windows {
        lassign $window x1 y1 x2 y2
        if {$x >= $x1 - 20.0 && $x < $x2 + 20.0 && $y >= $y1 - 20.0 && $y < $y2 + 20.0} {
          dict incr overflow $name $count
        }
      }
    }
  }
  close $file
}

# REPORT
set report [open $::env(OUTPUT) w]
puts $report [format "%-20s %8s %8s %8s %8s %10s %10s %8s %9s" window x1 y1 x2 y2 "area um2" "cells um2" "density" overflow]
foreach {name window} $windows {
  lassign $window x1 y1 x2 y2
  set window_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts $report [format "%-20s %8.1f %8.1f %8.1f %8.1f %10.0f %10.0f %7.1f%% %9s" $name $x1 $y1 $x2 $y2 $window_area \
    [dict get $area $name] [expr {100.0 * [dict get $area $name] / $window_area}] \
    [expr {$routed ? [dict get $overflow $name] : "-"}]]
}
if {$routed && [file exists $::env(CONGESTION)]} {
  puts $report "total global-route overflow $total; a window counts overflow within 20 um of its edges"
} elseif {$routed} {
  puts $report "the global router wrote no congestion report, so no overflow remained"
}
close $report
puts [exec cat $::env(OUTPUT)]
