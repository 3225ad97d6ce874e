source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
if {[odb::dbStringProperty_find $block "spare clusters"] ne "NULL"} {
  error "spares: the input holds spare clusters already"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ROWS
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_spans [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_span {y x1 x2} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return ""
  }
  foreach span [dict get $row_spans $y] {
    lassign $span left right orient
    if {$x1 >= $left && $x2 <= $right} {
      return $orient
    }
  }
  return ""
}

# CLUSTER LAYOUT
# Two abutting rows, each cell into the shorter row, in the order of the content list, so that the
# tie cells open one row each.
set layout {}
set row_widths {0 0}
foreach {master count} $spare_content {
  set width [[$db findMaster $master] getWidth]
  for {set k 0} {$k < $count} {incr k} {
    set level [expr {[lindex $row_widths 1] < [lindex $row_widths 0] ? 1 : 0}]
    lappend layout [list $master $k $level [lindex $row_widths $level]]
    lset row_widths $level [expr {[lindex $row_widths $level] + $width}]
  }
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# PLACEMENT RULES
# Every keep-out is cleared by a margin, and clusters stand apart by the same margin, because
# legalization moves spares by up to 11 um.
set keepouts [spare_keepouts $block]
set guides [spare_guides $block]
set margin [dbu 10.0]
set taken {}

# The cluster whose rows are nearest to centre X Y (dbu): {left bottom}, snapped to sites and rows.
proc snap_cluster {x y} {
  global core_x core_y site_width row_height cluster_width
  set row [expr {round(double($y - $core_y) / $row_height) - 1}]
  set column [expr {round(double($x - $cluster_width / 2 - $core_x) / $site_width)}]
  return [list [expr {$core_x + $column * $site_width}] [expr {$core_y + $row * $row_height}]]
}

proc cluster_fault {left bottom} {
  global keepouts margin taken cluster_width cluster_height row_height
  set right [expr {$left + $cluster_width}]
  set top [expr {$bottom + $cluster_height}]
  set fault [spare_box_fault $keepouts [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]]
  if {$fault ne ""} {
    return $fault
  }
  foreach y [list $bottom [expr {$bottom + $row_height}]] {
    if {[row_span $y $left $right] eq ""} {
      return "no row"
    }
  }
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    if {$left - $margin < $x2 && $x1 < $right + $margin && $bottom - $margin < $y2 && $y1 < $top + $margin} {
      return "another cluster"
    }
  }
  return ""
}

proc cluster_centre {left bottom} {
  global cluster_width row_height
  return [list [expr {$left + $cluster_width / 2}] [expr {$bottom + $row_height}]]
}

proc lattice_of {x y} {
  global core_x core_y
  return [spare_lattice [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]]]
}

# The legal cluster nearest to X Y (dbu) among points of a raster within REACH (dbu) in x and y
# that pass the test TEST (a command prefix given left, bottom and the lattice point): {left bottom}
# or "".
proc nearest_cluster {x y reach test} {
  global row_height
  set step $row_height
  set steps [expr {int($reach / $step)}]
  set candidates {}
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      lappend candidates [list [expr {hypot($i, $j)}] [expr {$x + $i * $step}] [expr {$y + $j * $step}]]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    lassign [snap_cluster $cx $cy] left bottom
    if {[cluster_fault $left $bottom] ne ""} continue
    if {![{*}$test $left $bottom [lattice_of {*}[cluster_centre $left $bottom]]]} continue
    return [list $left $bottom]
  }
  return ""
}

set clusters [dict create]
proc add_cluster {left bottom kind} {
  global clusters taken cluster_width cluster_height guides
  lassign [cluster_centre $left $bottom] x y
  set name [lattice_of $x $y]
  dict set clusters $name [list $left $bottom $kind [spare_region $guides $x $y]]
  lappend taken [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
  return $name
}

proc free_name {left bottom name} {
  global clusters
  return [expr {![dict exists $clusters $name]}]
}

# REGISTERS BY NAME
# Registers keep their RTL names, with the mapper's suffix after the $.
set registers [dict create]
foreach inst [$block getInsts] {
  dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "spares: no register $name"
  }
  return [dict get $registers $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that drives a register's D, through buffers.
proc data_driver {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "spares: [$inst getName]/D has no driver"
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}

# TARGETED CLUSTERS
# One beside consistent_q, the flag that a change on the clamp selects of merged_q would feed, and
# one beside the ring node's read mux, the cells that drive frame bits 8 and 9.
set target_reach [dbu 20.0]
set consistent [register u_position_calc.consistent_q]
set merged {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend merged [register "u_position_calc.merged_q\[$bit\]"]
}
set ring_registers [list [register "u_ring_node.tab_wdata\[8\]"] [register "u_ring_node.tab_wdata\[9\]"]]
set sx 0
set sy 0
foreach inst $ring_registers {
  lassign [centre_of [data_driver $inst]] x y
  incr sx $x
  incr sy $y
}
set targets [list position [centre_of $consistent] ring [list [expr {$sx / 2}] [expr {$sy / 2}]]]
foreach {kind point} $targets {
  set found [nearest_cluster {*}$point $target_reach free_name]
  if {$found eq ""} {
    error "spares: no room for the $kind cluster within [um $target_reach] um of its target"
  }
  set target_name($kind) [add_cluster {*}$found $kind]
}

# GRID
# Grid clusters sit on every second lattice point, on the odd columns and rows, and stay within a
# quarter pitch of it so that they keep its name. A point whose name a targeted cluster took, or
# that has no room within that reach, gets none.
set half [expr {$spare_pitch / 2.0}]
set grid_reach [dbu [expr {$spare_pitch / 4.0 - 1.0}]]
proc own_name {want left bottom name} {
  global clusters
  return [expr {$name eq $want && ![dict exists $clusters $name]}]
}
set columns [expr {int([um [$core dx]] / $half)}]
set lattice_rows [expr {int([um [$core dy]] / $half)}]
for {set row 1} {$row <= $lattice_rows} {incr row 2} {
  for {set column 1} {$column <= $columns} {incr column 2} {
    if {[dict exists $clusters [list $column $row]]} continue
    set x [expr {$core_x + [dbu [expr {$column * $half}]]}]
    set y [expr {$core_y + [dbu [expr {$row * $half}]]}]
    set found [nearest_cluster $x $y $grid_reach [list own_name [list $column $row]]]
    if {$found ne ""} {
      add_cluster {*}$found grid
    }
  }
}

# GUIDES
# A guide without a cluster gets one at the free point nearest its centre. A guide whose centre lies
# within the gate radius of the sclk pin is searched instead from its corners outside that radius,
# the farthest from the pin first, up to a quarter pitch into the box.
proc in_guide {guide left bottom name} {
  global guides clusters
  lassign [cluster_centre $left $bottom] x y
  return [expr {[spare_region $guides $x $y] eq $guide && ![dict exists $clusters $name]}]
}
foreach guide [lsort -index 0 $guides] {
  lassign $guide name x1 y1 x2 y2
  set held 0
  dict for {key cluster} $clusters {
    if {[lindex $cluster 3] eq $name} {
      set held 1
    }
  }
  if {$held} continue
  lassign [dict get $keepouts sclk] sclk_x sclk_y
  set radius [dict get $keepouts radius]
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {hypot([lindex $centre 0] - $sclk_x, [lindex $centre 1] - $sclk_y) > $radius} {
    set starts [list $centre]
    set reach [expr {max($x2 - $x1, $y2 - $y1)}]
    set where ""
  } else {
    set starts {}
    foreach corner [list [list $x1 $y1] [list $x2 $y1] [list $x1 $y2] [list $x2 $y2]] {
      set distance [expr {hypot([lindex $corner 0] - $sclk_x, [lindex $corner 1] - $sclk_y)}]
      if {$distance > $radius} {
        lappend starts [list $distance $corner]
      }
    }
    set starts [lmap item [lsort -real -decreasing -index 0 $starts] {lindex $item 1}]
    set reach $grid_reach
    set where " in a corner beyond the gate radius of the sclk pin"
  }
  set found ""
  foreach start $starts {
    set found [nearest_cluster {*}$start $reach [list in_guide $name]]
    if {$found ne ""} break
  }
  if {$found eq ""} {
    error "spares: guide $name has no room for a cluster clear of every keep-out$where"
  }
  add_cluster {*}$found "guide $name"
}

# CELLS
# Inputs go to the cluster's tie nets and supplies to VDD and VSS before dont_touch is set, because
# a later global connect passes over dont_touch cells.
set design_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set master [$inst getMaster]
    set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
dict for {pin net} $supplies {
  if {$net eq "NULL"} {
    error "spares: no $pin net"
  }
}

set record {}
set made {}
set nets {}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $clusters]]] {
  lassign $key column row
  lassign [dict get $clusters $key] left bottom kind region
  set ties [dict create]
  foreach {side tie} $spare_tie_cells {
    set net [odb::dbNet_create $block [spare_tie_net_name $column $row $side]]
    dict set ties $side $net
    lappend nets $net
  }
  foreach cell [spare_cluster_cells $column $row] item $layout {
    lassign $cell name master
    lassign $item - - level offset
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x [expr {$left + $offset}]
    set y [expr {$bottom + $level * $row_height}]
    $inst setOrient [row_span $y $x [expr {$x + [[$inst getMaster] getWidth]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin side} [dict get $spare_ties $master] {
      [$inst findITerm $pin] connect [dict get $ties $side]
    }
    foreach {side tie} $spare_tie_cells {
      if {$master eq [lindex $tie 0]} {
        [$inst findITerm [lindex $tie 1]] connect [dict get $ties $side]
      }
    }
    dict for {pin net} $supplies {
      [$inst findITerm $pin] connect $net
    }
    lappend made $inst
  }
  lassign [cluster_centre $left $bottom] x y
  lappend record [list $column $row [format %.2f [um [expr {$x - $core_x}]]] [format %.2f [um [expr {$y - $core_y}]]] $region]
  puts [format "cluster %-7s %-14s centre %8.2f %8.2f um, region %s" "${column}_$row" $kind \
    [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]] $region]
}
foreach inst $made {
  $inst setDoNotTouch 1
}
foreach net $nets {
  $net setDoNotTouch 1
}
odb::dbStringProperty_create $block "spare clusters" $record

# SUMMARY
set counts [dict create]
foreach guide $guides {
  dict set counts [lindex $guide 0] 0
}
dict set counts - 0
foreach cluster $record {
  dict incr counts [lindex $cluster 4]
}
puts "spare clusters per region: $counts"
set spare_area 0.0
foreach inst $made {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spare cells %d in %d clusters, %.1f um2, %.2f%% of the %.0f um2 of cells, %.2f points of utilization" \
  [llength $made] [llength $record] $spare_area [expr {100 * $spare_area / $design_area}] $design_area \
  [expr {100 * $spare_area / $core_area}]]

# Distance from the standard-cell area (the core outside macros, halos and hard blockages) to the
# nearest cluster centre, sampled every 10 um, over all of it and over the points that a cluster
# could stand on.
set centres {}
foreach cluster $record {
  lappend centres [list [expr {$core_x + [dbu [lindex $cluster 2]]}] [expr {$core_y + [dbu [lindex $cluster 3]]}]]
}
set step [dbu 10.0]
set farthest {all {0.0 {}} open {0.0 {}}}
for {set x [expr {$core_x + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {$core_y + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set fault [spare_box_fault $keepouts $x $y $x $y]
    if {$fault in {"macro halo" "hard blockage"}} continue
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set point [list [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]]]
    set open [expr {[spare_box_fault $keepouts [expr {$x - $cluster_width / 2}] [expr {$y - $row_height}] \
      [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]] eq ""}]
    foreach part [expr {$open ? {all open} : {all}}] {
      if {$nearest > [lindex [dict get $farthest $part] 0]} {
        dict set farthest $part [list $nearest $point]
      }
    }
  }
}
foreach {part text} {all "standard-cell point" open "point clear of the keep-outs"} {
  lassign [dict get $farthest $part] distance point
  puts [format "farthest %s from a cluster: %.0f um, at %.0f %.0f um" $text [um $distance] {*}$point]
}

proc distance {key inst} {
  global clusters
  lassign [dict get $clusters $key] left bottom
  lassign [cluster_centre $left $bottom] x y
  lassign [centre_of $inst] ix iy
  return [um [expr {hypot($x - $ix, $y - $iy)}]]
}
set nearest_merged [tcl::mathfunc::min {*}[lmap inst $merged {distance $target_name(position) $inst}]]
puts [format "position cluster %s: %.1f um from consistent_q, %.1f um from the nearest merged_q register" \
  [join $target_name(position) _] [distance $target_name(position) $consistent] $nearest_merged]
puts [format "ring cluster %s: %.1f and %.1f um from tab_wdata\[8\] and \[9\], %.1f and %.1f um from their data drivers" \
  [join $target_name(ring) _] {*}[lmap inst $ring_registers {distance $target_name(ring) $inst}] \
  {*}[lmap inst $ring_registers {distance $target_name(ring) [data_driver $inst]}]]

spare_check spares
write_db $out/creek.odb
