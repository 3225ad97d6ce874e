source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# DESIGN AND CORNERS
# Both corners stay loaded, so timing repair fixes setup at slow and hold at fast in one pass.
define_corners slow fast
read_db $::env(INPUT)
read_liberty -corner slow $slow_lib
foreach lib $macro_slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $fast_lib
foreach lib $macro_fast_libs {
  read_liberty -corner fast $lib
}
read_constraints func
estimate_rc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# TRUNK SETTINGS
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set pad_cell sg13g2_buf_2
set trunk_pitch 400.0
set tap_sinks 80
set macro_margin 14.0
# The taps are padded 0.1 ns under the planned insertion in the settings, which stays the ideal
# latency before the tree. The farthest tap arrives 0.24 ns under this target before padding.
set insertion_target 2.35
# The tables' read data has 0.9 ns to its registers, so the macro taps are padded this much short of
# the target. Their input hold gains the same.
set macro_advance 0.2
set pad_tolerance 0.04

# SHARED STEPS
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc put {inst x y} {
  global core
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [um $x]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [um $y]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Points inside a macro or its halo move to the nearest side outside it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_margin}] [expr {[$box yMin] / double($dbu) - $macro_margin}] \
      [expr {[$box xMax] / double($dbu) + $macro_margin}] [expr {[$box yMax] / double($dbu) + $macro_margin}]]
  }
}
proc outside_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# A buffer from one net to a new one, placed at x, y; the new net is returned.
proc add_buffer {name master input x y} {
  global block
  lassign [outside_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  put $inst $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend found $iterm
    }
  }
  return $found
}

# Rising-edge arrival of the clock at a pin, late or early, in ns.
proc arrival {pin side} {
  set found {}
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return [expr {$found eq "" ? 0.0 : $found * 1e9}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ROOT BUFFER
set port [$block findBTerm sclk]
set port_net [$port getNet]
lassign [location [lindex [$port getBPins] 0]] port_x port_y
set root_loads [loads $port_net]
set root_net [add_buffer clock_root $trunk_cell $port_net [expr {$port_x + 4.0}] $port_y]
move_loads $root_loads $root_net

# CLOCK GATES AND ENABLE REGISTERS
# Each enable register, and any buffer that repair left on its wire, is moved beside its gate.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 4} {
  error "clock tree: [llength $gates] clock gates instead of 4"
}

foreach gate $gates {
  set gate_box [$gate getBBox]
  set x [expr {[$gate_box xMax] / double($dbu) + 1.0}]
  set y [expr {[$gate_box yMin] / double($dbu)}]
  set net [[$gate findITerm GATE] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    put $inst $x $y
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 0.5}]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  puts "enable register [$inst getName] beside [$gate getName]"
}

# BRANCHES AND TAPS
# The always-on branch starts at the root net; each gated one at its gate output.
set branches {}
set gate_clock_pins {}
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  regsub {^gclk_} [$gclk getName] {} region
  dict set branches $region [list $gclk [loads $gclk] [$gate getBBox]]
  lappend gate_clock_pins [$gate findITerm CLK]
}
set always_on {}
foreach iterm [loads $root_net] {
  if {$iterm ni $gate_clock_pins} {
    lappend always_on $iterm
  }
}
set root_inst [$block findInst clock_root]
dict set branches always_on [list $root_net $always_on [$root_inst getBBox]]

# Taps by k-means on the sink positions, seeded with the farthest points.
proc cluster {points count} {
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $count} {
    set best -1
    foreach point $points {
      lassign $point x y
      set near 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$near > $best} {
        set best $near
        set far $point
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    set assignment {}
    foreach point $points {
      lassign $point x y
      set near 1e12
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $near} {
          set near $distance
          set chosen $index
        }
        incr index
      }
      lappend assignment $chosen
      lset members $chosen [concat [lindex $members $chosen] [list $point]]
    }
    set centres {}
    foreach group $members {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
    }
  }
  return [list $assignment $centres]
}

# A point's zone: the nearest macro above and below it that overlaps its x. Two points of one zone
# see no macro between them.
proc zone {x y} {
  global macro_boxes
  set above ""
  set below ""
  set index 0
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2} {
      if {$y1 >= $y && ($above eq "" || $y1 < [lindex $macro_boxes $above 1])} {
        set above $index
      }
      if {$y2 <= $y && ($below eq "" || $y2 > [lindex $macro_boxes $below 3])} {
        set below $index
      }
    }
    incr index
  }
  return "$above/$below"
}

# RIB PATHS
# A rib runs along the spine, then north or south to its tap. Where that leg would cross a macro, which
# blocks Metal2 to Metal4, the rib turns at the nearer side of the macro, runs up or down the gap beside
# it and enters the channel from its mouth.
proc rib_path {node_x node_y tap_x tap_y} {
  global macro_boxes
  set low [expr {min($node_y, $tap_y)}]
  set high [expr {max($node_y, $tap_y)}]
  set west ""
  set east ""
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$tap_x > $x1 && $tap_x < $x2 && $y2 > $low && $y1 < $high} {
      set west [expr {$west eq "" ? $x1 : min($west, $x1)}]
      set east [expr {$east eq "" ? $x2 : max($east, $x2)}]
    }
  }
  if {$west eq ""} {
    return [list [list $node_x $node_y] [list $tap_x $node_y] [list $tap_x $tap_y]]
  }
  set side $west
  if {abs($node_x - $east) + abs($tap_x - $east) < abs($node_x - $west) + abs($tap_x - $west)} {
    set side $east
  }
  return [list [list $node_x $node_y] [list $side $node_y] [list $side $tap_y] [list $tap_x $tap_y]]
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc path_point {path along} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$along <= $leg} {
      set fraction [expr {$leg > 0 ? $along / $leg : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    }
    set along [expr {$along - $leg}]
  }
  return [lindex $path end]
}

# TRUNKS
# A spine of large buffers runs east from each branch head at the sclk height, one every trunk pitch.
# A rib leaves the spine node west of its tap and runs east-west, then north-south, to the tap,
# with a buffer every trunk pitch on the way.
set trunk_nets [list $port_net $root_net]
set tap_nets {}
set taps {}
set index 0
dict for {region branch} $branches {
  lassign $branch source sinks box
  set head_x [expr {[$box xMax] / double($dbu) + 12.0}]
  set head_y $port_y
  set head [add_buffer trunk_${region}_0 $trunk_cell $source $head_x $head_y]
  lappend trunk_nets $source $head

  # Each macro gets a tap of its own, so its clock pins are padded apart from the registers.
  # Registers are clustered apart on each side of a macro, so that no local tree has to cross one.
  set zones {}
  set macro_pins {}
  foreach iterm $sinks {
    if {[[$iterm getInst] isBlock]} {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
      dict lappend zones [zone {*}[location $iterm]] $iterm
    }
  }
  set centres {}
  set groups {}
  dict for {key registers} $zones {
    set points {}
    foreach iterm $registers {
      lappend points [location $iterm]
    }
    set count [expr {max(1, int(ceil([llength $registers] / double($tap_sinks))))}]
    lassign [cluster $points $count] assignment zone_centres
    set zone_groups [lrepeat [llength $zone_centres] {}]
    foreach iterm $registers chosen $assignment {
      lset zone_groups $chosen [concat [lindex $zone_groups $chosen] [list $iterm]]
    }
    lappend centres {*}$zone_centres
    lappend groups {*}$zone_groups
  }
  dict for {macro pins} $macro_pins {
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
      lassign [location $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend centres [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
    lappend groups $pins
  }

  set last 0
  foreach centre $centres {
    set last [expr {max($last, int(floor(([lindex $centre 0] - $head_x) / $trunk_pitch)))}]
  }
  set spine [list $head]
  for {set k 1} {$k <= $last} {incr k} {
    set net [add_buffer trunk_${region}_$k $trunk_cell [lindex $spine end] [expr {$head_x + $k * $trunk_pitch}] $head_y]
    lappend spine $net
    lappend trunk_nets $net
  }

  # A spine node drives the next node and up to seven ribs; a full node passes its rib to a neighbour.
  set ribs [lrepeat [expr {$last + 1}] 0]
  set tap 0
  foreach centre $centres members $groups {
    lassign [outside_macros {*}$centre] tap_x tap_y
    if {![llength $members]} {
      incr tap
      continue
    }
    set nearest [expr {max(0, min($last, int(floor(($tap_x - $head_x) / $trunk_pitch))))}]
    set k ""
    foreach candidate [list $nearest [expr {$nearest + 1}] [expr {$nearest - 1}] [expr {$nearest + 2}] [expr {$nearest - 2}]] {
      if {$candidate < 0 || $candidate > $last} continue
      if {[lindex $ribs $candidate] + ($candidate < $last) < 8} {
        set k $candidate
        break
      }
    }
    if {$k eq ""} {
      error "clock tree: no spine node of $region has room for tap $tap"
    }
    lset ribs $k [expr {[lindex $ribs $k] + 1}]
    set node_x [expr {$head_x + $k * $trunk_pitch}]
    set path [rib_path $node_x $head_y $tap_x $tap_y]
    set length [path_length $path]
    set net [lindex $spine $k]
    set steps [expr {max(0, int(ceil($length / $trunk_pitch)) - 1)}]
    for {set step 1} {$step <= $steps} {incr step} {
      lassign [path_point $path [expr {$step * $length / ($steps + 1)}]] x y
      set net [add_buffer rib_${region}_${tap}_$step $trunk_cell $net $x $y]
      lappend trunk_nets $net
    }
    set tap_name tap_${region}_$tap
    set tap_net [add_buffer $tap_name $tap_cell $net $tap_x $tap_y]
    move_loads $members $tap_net
    lappend tap_nets $tap_net
    dict set taps $tap_name [list $region $members]
    puts [format "tap %-16s %4d sinks at %7.1f %7.1f, spine node %d, %d rib buffers, %d path corners" $tap_name [llength $members] $tap_x $tap_y $k $steps [expr {[llength $path] - 2}]]
    incr tap
  }
}

foreach net $trunk_nets {
  set fanout [llength [loads $net]]
  if {$fanout > 8} {
    error "clock tree: trunk net [$net getName] has fanout $fanout"
  }
}

# Trunk nets are kept by name in the order they were built. Sorting the net handles themselves
# follows their memory addresses, which change from run to run.
set trunk_names {}
foreach net $trunk_nets {
  if {[$net getName] ni $trunk_names} {
    lappend trunk_names [$net getName]
  }
}

# Trunk nets take double width and spacing.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}

# LOCAL TREES
# Only the tap nets and rclk are built; the trunk above them stays as placed. The Liberty fanout
# limit of 8 binds clock nets too.
set build_nets {}
foreach net $tap_nets {
  lappend build_nets [$net getName]
}
lappend build_nets rclk
estimate_parasitics -placement
# Leaves are driven by buf_8 at least, which keeps the clock pins' slew under 150 ps at typical.
# Obstruction awareness is off. With the reach keep-out in the floorplan it moved whole local trees
# of the central taps to the capture pair's west end or the core's east edge, up to 590 um from
# their sinks. Buffers that land on a macro are legalized beside it below. Repeaters every 200 um
# rather than 100 drop the in-segment repeaters of the wider local trees.
clock_tree_synthesis -clk_nets $build_nets -root_buf $tap_cell -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -dont_use_dummy_load -no_obstruction_aware

# FANOUT
# The tree builder can leave a level with more than eight branches. Its loads are split, by position,
# into groups of eight behind new buffers.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net_loads [loads $net]
  if {[llength $net_loads] <= 8} continue
  set driver [[$net getFirstOutput] getInst]
  set ordered {}
  foreach iterm $net_loads {
    lappend ordered [list {*}[location $iterm] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  set groups [expr {int(ceil([llength $ordered] / 8.0))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach member $members {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
      lappend pins [lindex $member 2]
    }
    set size [llength $members]
    set branch [add_buffer split_[$net getName]_$group $tap_cell $net [expr {$sx / $size}] [expr {$sy / $size}]]
    move_loads $pins $branch
  }
  incr split
}
puts "clock nets split for fanout: $split"

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# PADDING
# Each tap gets a chain of small buffers ahead of it until its latest sink reaches the common
# insertion target. The delay of one buffer is measured on each tap after the first round, and a
# chain that overshoots loses its last buffers.
proc tap_latency {name} {
  global taps
  sta::worst_slack_cmd max
  set latest 0.0
  foreach iterm [lindex [dict get $taps $name] 1] {
    set latest [expr {max($latest, [arrival [pin_name $iterm] max])}]
  }
  return $latest
}

proc add_pads {name count} {
  global block pad_cell chains
  set input [[$block findInst $name] findITerm A]
  lassign [location $input] x y
  set net [$input getNet]
  for {set i 0} {$i < $count} {incr i} {
    set pad pad_${name}_[dict size [dict get $chains $name]]
    set net [add_buffer $pad $pad_cell $net $x $y]
    dict set chains $name $pad 1
  }
  move_loads [list $input] $net
}

proc remove_pads {name count} {
  global block chains
  set input [[$block findInst $name] findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set pad_name [lindex [dict keys [dict get $chains $name]] end]
    set pad [$block findInst $pad_name]
    set output [$input getNet]
    set source [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $input connect $source
    dict set chains $name [dict remove [dict get $chains $name] $pad_name]
  }
}

proc balance_taps {rounds} {
  global taps chains steps targets pad_tolerance
  set before {}
  dict for {name tap} $taps {
    dict set before $name [tap_latency $name]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set changes {}
    dict for {name tap} $taps {
      set latency [dict get $before $name]
      set step [dict get $steps $name]
      set target [dict get $targets $name]
      set count [expr {int(round(($target - $latency) / $step))}]
      set count [expr {max($count, -[dict size [dict get $chains $name]])}]
      if {abs($target - $latency) < $pad_tolerance || $count == 0} continue
      if {$count > 0} {
        add_pads $name $count
      } else {
        remove_pads $name [expr {-$count}]
      }
      dict set changes $name $count
    }
    puts "padding round $round: [dict size $changes] taps changed"
    if {![dict size $changes]} break
    estimate_parasitics -placement
    dict for {name count} $changes {
      set latency [tap_latency $name]
      set measured [expr {($latency - [dict get $before $name]) / $count}]
      if {$measured > 0.02} {
        dict set steps $name $measured
      }
      dict set before $name $latency
    }
  }
  dict for {name tap} $taps {
    puts [format "tap %-16s %-9s latest sink %.3f ns, %d padding buffers" $name [lindex $tap 0] [dict get $before $name] \
      [dict size [dict get $chains $name]]]
  }
}

set chains {}
set steps {}
set targets {}
dict for {name tap} $taps {
  dict set chains $name {}
  dict set steps $name 0.11
  dict set targets $name $insertion_target
  if {[[[lindex $tap 1 0] getInst] isBlock]} {
    dict set targets $name [expr {$insertion_target - $macro_advance}]
  }
  puts [format "tap %-16s unpadded latest sink %.3f ns" $name [tap_latency $name]]
}
balance_taps 4

# ANTENNA DIODES
# Trunk and rib wires run hundreds of microns at double width into one buffer input, so whichever of
# them the router lays on one layer breaks the antenna ratio, and each repair round's routes break
# others: in run 013 three ribs into padding buffers were still at ratios of 200 to 338 after two
# rounds. Every load on a trunk net therefore gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach name $trunk_names {
  set net [$block findNet $name]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "trunk_diode_$diodes"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "antenna diodes on trunk loads: $diodes"

# LEGALIZATION
# Tree buffers can land inside a macro, farther from a free row than the default search reaches.
# Legalization moves the stacked padding buffers apart, so the taps are balanced once more after it.
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement
balance_taps 2
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3

# SLEW AND CAPACITANCE
# The margin covers the spread of extracted against estimated wire capacitance on long nets.
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement

# TIMING REPAIR
# The margins cover the change from estimated to routed parasitics, which costs setup about 0.6 ns
# on the deepest paths.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -hold -setup_margin 0.5 -hold_margin 0.08 -repair_tns 100 -verbose
detailed_placement -max_displacement {3000 600}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
set summary [open $out/cts.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ns %.3f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

spare_check cts
write_db $out/creek.odb
