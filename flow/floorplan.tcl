source flow/settings.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_views
read_verilog $::env(NETLIST)
link_design creek

read_constraints func
check_constraints $out/check_setup.txt

# ABC's buffers go before the outline is sized.
remove_buffers

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[$block getDb] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
foreach {name size pitch} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: $name $size is off the $pitch um grid"
  }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set summary [open $out/outline.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "cell_area_with_scan_estimate_um2 %.1f" [expr {$cell_area * $scan_area_estimate}]]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.2f x %.2f" $core_width $core_height]
puts $summary [format "die_um %.2f x %.2f" $die_width $die_height]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area * $scan_area_estimate + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
close $summary

# TRACKS
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

foreach {role master pattern} $macro_roles {
  set macro($role) [find_macro $master $pattern]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orientation} {
  global margin_x margin_y
  set x [expr {round(($margin_x + $x) * 200) / 200.0}]
  set y [expr {round(($margin_y + $y) * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tables: face-to-face pairs flush with the north edge, pins in the shared channel.
lassign [macro_size $macro(align_table)] table_width table_height
set lower_y [expr {$core_height - 2 * $table_height - $pair_channel}]
set upper_y [expr {$core_height - $table_height}]
set west_x $table_west_gap
set north_x [expr {$west_x + $table_width + $north_pair_gap}]
put_macro $macro(align_table) $west_x $lower_y MX
put_macro $macro(nco_table) $west_x $upper_y R0
put_macro $macro(slope_table) $north_x $lower_y MX
put_macro $macro(offset_table) $north_x $upper_y R0

# Alignment buffer in the south-west corner, pins north toward front end A.
lassign [macro_size $macro(align_buffer)] buffer_width buffer_height
put_macro $macro(align_buffer) 0 0 MX

# Capture pair on the south edge, both with pins north: the lower macro's in the channel between
# them, the upper macro's toward the capture logic. The sclk reach's slope crosses the channel's east
# end, so a shared channel left the upper macro's east pins without sites beneath them (run 019).
lassign [macro_size $macro(capture_a)] capture_width capture_height
put_macro $macro(capture_a) $capture_x 0 MX
put_macro $macro(capture_b) $capture_x [expr {$capture_height + $pair_channel}] MX

# Keep-outs: hard on the outer sides, half density in the pin channels.
proc block_box {x1 y1 x2 y2 args} {
  global margin_x margin_y core_width core_height
  set x1 [expr {max(0.0, $x1)}]
  set y1 [expr {max(0.0, $y1)}]
  set x2 [expr {min($core_width, $x2)}]
  set y2 [expr {min($core_height, $y2)}]
  if {$x2 > $x1 && $y2 > $y1} {
    create_blockage -region [list [expr {$margin_x + $x1}] [expr {$margin_y + $y1}] \
      [expr {$margin_x + $x2}] [expr {$margin_y + $y2}]] {*}$args
  }
}

proc halo {x y width height open_side} {
  global macro_halo
  set h $macro_halo
  if {$open_side ne "south"} { block_box [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $width + $h}] $y }
  if {$open_side ne "north"} { block_box [expr {$x - $h}] [expr {$y + $height}] [expr {$x + $width + $h}] [expr {$y + $height + $h}] }
  block_box [expr {$x - $h}] $y $x [expr {$y + $height}]
  block_box [expr {$x + $width}] $y [expr {$x + $width + $h}] [expr {$y + $height}]
}

foreach x [list $west_x $north_x] {
  halo $x $lower_y $table_width $table_height north
  halo $x $upper_y $table_width $table_height south
  block_box $x [expr {$lower_y + $table_height}] [expr {$x + $table_width}] $upper_y -max_density $channel_density
}

# The gaps beside the table pairs and west of the capture pair carry the channels' wires, so they are
# held at low density.
block_box [expr {$west_x + $table_width + $macro_halo}] [expr {$lower_y - $macro_halo}] [expr {$north_x - $macro_halo}] $core_height \
  -max_density $gap_density
block_box 0 [expr {$lower_y - $macro_halo}] [expr {$west_x - $macro_halo}] $core_height -max_density $gap_density
block_box [expr {$buffer_width + $macro_halo}] 0 [expr {$capture_x - $macro_halo}] [expr {2 * $capture_height + $pair_channel}] \
  -max_density $gap_density

halo 0 0 $buffer_width $buffer_height north
halo $capture_x 0 $capture_width $capture_height north
halo $capture_x [expr {$capture_height + $pair_channel}] $capture_width $capture_height north
block_box $capture_x $capture_height [expr {$capture_x + $capture_width}] [expr {$capture_height + $pair_channel}] \
  -max_density $channel_density

cut_rows

# PINS
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_column {pins x centre_index centre_y layer} {
  global pin_pitch track_pitch_y
  set index 0
  foreach pin $pins {
    set y [snap [expr {$centre_y + ($index - $centre_index) * $pin_pitch}] $track_pitch_y]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc place_row {pins centre_x y pitch layer} {
  global track_pitch_x
  set index 0
  set first [expr {$centre_x - ([llength $pins] - 1) * $pitch / 2.0}]
  foreach pin $pins {
    set x [snap [expr {$first + $index * $pitch}] $track_pitch_x]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set middle_y [expr {$margin_y + $core_height / 2.0}]

# West edge, south to north, sclk at mid-height.
set west_pins [concat [bus rc_sample_a 24] srst_n sclk rc_servo_gate [bus rc_head 4] [bus rc_zone 5] [bus rc_sample_b 24]]
place_column $west_pins 0 [lsearch $west_pins sclk] $middle_y $pin_layer_horizontal

# East edge, centred on mid-height.
set east_pins [concat [bus sv_pos 32] sv_pos_valid sv_pos_consistent]
place_column $east_pins $die_width [expr {([llength $east_pins] - 1) / 2.0}] $middle_y $pin_layer_horizontal

# North edge, over the ring node's corner east of the north table pair.
set ring_pins [concat [bus ring_in_data 8] ring_in_valid rrst_n rclk ring_out_valid [bus ring_out_data 8]]
set ring_pin_x [expr {$margin_x + ($north_x + $table_width + $core_width) / 2.0}]
place_row $ring_pins $ring_pin_x $die_height $ring_pin_pitch $pin_layer_vertical

# South edge, in the gap between the alignment buffer and the capture pair.
set scan_pins [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
set scan_x [expr {$margin_x + ($buffer_width + $capture_x) / 2.0}]
place_row $scan_pins $scan_x 0 $pin_pitch $pin_layer_vertical

# CLOCK GATES
# The four gates sit beside the sclk pin, so every branch starts at the root, and each enable register
# sits beside its gate, since the enable path already loses the tree's insertion.
proc place_in_row {inst x row} {
  global margin_y row_height
  place_inst -name [$inst getName] -location [list $x [expr {$margin_y + $row * $row_height}]] \
    -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
}

set gate_x [expr {$margin_x + [snap 20.0 $site_width]}]
set enable_x [expr {$gate_x + [snap 12.0 $site_width]}]
set index 0
foreach name {u_gate_fe_a u_gate_fe_b u_gate_be u_gate_cap} {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match "$name*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    error "floorplan: no clock gate under $name"
  }
  set enable [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
  set row [expr {round(($middle_y - $margin_y) / $row_height) + 2 * $index - 3}]
  place_in_row $gate $gate_x $row
  place_in_row $enable $enable_x $row
  puts "clock gate [$gate getName], enable [$enable getName]"
  incr index
}

# PLACEMENT GUIDES
# The placer takes every region as a fence, so the guides are stored as block properties and only
# seed the start of global placement.
set middle [expr {$core_height / 2.0}]

proc guide {name x1 y1 x2 y2 patterns} {
  global margin_x margin_y
  set block [ord::get_db_block]
  set box [list [expr {$margin_x + $x1}] [expr {$margin_y + $y1}] [expr {$margin_x + $x2}] [expr {$margin_y + $y2}]]
  odb::dbStringProperty_create $block "guide $name" [list $box $patterns]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        incr count
        break
      }
    }
  }
  puts "guide $name: $count cells"
}

# Cells on a macro's signal pins (read registers, request registers and later hold buffers) start
# in that macro's half of its pin channel, or on its pin side.
proc pin_guide {inst x1 y1 x2 y2} {
  global margin_x margin_y
  set box [list [expr {$margin_x + $x1}] [expr {$margin_y + $y1}] [expr {$margin_x + $x2}] [expr {$margin_y + $y2}]]
  odb::dbStringProperty_create [ord::get_db_block] "pins [$inst getName]" $box
}

set channel_middle [expr {$lower_y + $table_height + $pair_channel / 2.0}]
foreach {lower upper x} [list $macro(align_table) $macro(nco_table) $west_x $macro(slope_table) $macro(offset_table) $north_x] {
  pin_guide $lower $x [expr {$lower_y + $table_height}] [expr {$x + $table_width}] $channel_middle
  pin_guide $upper $x $channel_middle [expr {$x + $table_width}] $upper_y
}
set capture_top [expr {$capture_height * 2 + $pair_channel}]
pin_guide $macro(capture_a) $capture_x $capture_height [expr {$capture_x + $capture_width}] [expr {$capture_height + $pair_channel}]
pin_guide $macro(capture_b) $capture_x $capture_top [expr {$capture_x + $capture_width}] [expr {$capture_top + $pair_channel / 2.0}]
pin_guide $macro(align_buffer) 0 $buffer_height $buffer_width [expr {$buffer_height + $pair_channel / 2.0}]

set west_band [expr {$buffer_width}]
set west_low [expr {$buffer_height + $pair_channel / 2.0}]
set west_high [expr {$lower_y - $macro_halo}]
set east_x [expr {$core_width - $east_keep}]
set back_end_split [expr {($west_band + $east_x) / 2.0}]
guide always_on 0 [expr {$middle - $gate_radius}] $gate_radius [expr {$middle + $gate_radius}] \
  {u_wedge_seq.* u_srst_sync.* u_rc_input.gate_q* u_rc_input.head_q* u_rc_input.zone_q*}
guide front_end_a 0 $west_low $west_band [expr {$middle - $nco_band / 2.0}] \
  {u_align_buffer.* u_correlator_a.* u_rc_input.sample_a_q*}
guide nco $gate_radius [expr {$middle - $nco_band / 2.0}] $west_band [expr {$middle + $nco_band / 2.0}] \
  {u_nco.*}
guide front_end_b 0 [expr {$middle + $nco_band / 2.0}] $west_band $west_high \
  {u_correlator_b.* u_rc_input.b_*}
guide centre $west_band $capture_top $back_end_split $west_high {u_tid_viterbi.* u_cordic.*}
guide position $back_end_split [expr {$middle - $output_reach}] $east_x [expr {$middle + $output_reach}] \
  {u_position_calc.*}
guide capture $capture_x $capture_top [expr {$capture_x + $capture_width}] [expr {$capture_top + $capture_band}] \
  {u_capture_store.*}

# CLOCK REACH
# Core area beyond the planned sclk reach is a hard keep-out, except the ring node's corner.
set ring_x [expr {$north_x + $table_width + $macro_halo}]
# The corner runs down the north pair's east side, so the ring's nets to the south leave it without
# crossing a macro. With only its top 200 um, global route overflowed over the north pair.
set ring_y [expr {$lower_y - $macro_halo}]
set step [expr {4 * $row_height}]
# A band that straddles the corner's lower edge is split there, because its part below the corner
# needs the keep-out up to the east edge.
for {set y 0.0} {$y < $core_height} {set y [expr {$y + $step}]} {
  set top [expr {min($y + $step, $core_height)}]
  set offset [expr {max(abs($y - $middle), abs($top - $middle))}]
  set west_end [expr {$sclk_reach - $offset}]
  if {$top <= $ring_y} {
    block_box $west_end $y $core_width $top
  } elseif {$y >= $ring_y} {
    block_box $west_end $y $ring_x $top
  } else {
    block_box $west_end $y $core_width $ring_y
    block_box $west_end $ring_y $ring_x $top
  }
}

# RING NODE
# The ring node's corner is held empty through global placement by a blockage of its own. Then the
# ring node and its reset synchronizer move into it (global_place.tcl), and the blockage goes. A fence
# does not serve here: the placer charges a region with every blockage of the core.
block_box $ring_x $ring_y $core_width $core_height
odb::dbStringProperty_create $block "ring box" [list [expr {$margin_x + $ring_x}] [expr {$margin_y + $ring_y}] \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
guide ring $ring_x $ring_y $core_width $core_height {u_ring_node.* u_rrst_sync.*}

# CHECKS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} { lappend problems "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} { lappend problems "$name is off the 5 nm grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend problems "$name is not fixed" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 7} { lappend problems "[llength $macros] macros instead of 7" }
  if {[llength $problems]} {
    error "floorplan: illegal macros: [join $problems {; }]"
  }
}
check_macros

write_db $out/creek.odb
