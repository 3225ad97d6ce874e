source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set report_name $out/floorplan_check.txt

read_db $::env(INPUT)
read_views
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc note {text} {
  global lines
  lappend lines $text
  puts $text
}

proc fail {text} {
  global failures
  lappend failures $text
  note "FAIL $text"
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# OUTLINE AND UTILIZATION
set core_width_fixed $core_width
set core_height_fixed $core_height
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set ratio [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $ratio]
note [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
set logic_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  if {[regexp {^sg13g2_(buf|dlygate|antennanp|fill|decap)} $name] || [string match clock_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set start_utilization [expr {($logic_area + $macro_area) / $core_area}]
note [format "utilization without buffers %.1f%% (logic %.0f um2)" [expr {100 * $start_utilization}] $logic_area]
if {abs($start_utilization - 0.52) > 0.03} {
  fail [format "utilization without buffers %.1f%%, planned 52%%" [expr {100 * $start_utilization}]]
}
if {![near $core_width $::core_width_fixed 0.001] || ![near $core_height $::core_height_fixed 0.001]} {
  fail [format "core %.2f x %.2f um differs from the frozen %.2f x %.2f um" $core_width $core_height \
    $::core_width_fixed $::core_height_fixed]
}
if {$ratio < 1.5 || $ratio > 1.7} {
  fail [format "core aspect %.2f is not about 1.6 with the long side east-west" $ratio]
}

# MACROS
set expected_master {
  align_table RM_IHPSG13_2P_512x32_c2_bm_bist nco_table RM_IHPSG13_2P_512x32_c2_bm_bist
  slope_table RM_IHPSG13_2P_512x32_c2_bm_bist offset_table RM_IHPSG13_2P_512x32_c2_bm_bist
  align_buffer RM_IHPSG13_2P_256x32_c2_bm_bist
  capture_a RM_IHPSG13_1P_256x64_c2_bm_bist capture_b RM_IHPSG13_1P_256x64_c2_bm_bist
}
foreach {role master pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1 || $master ne [dict get $expected_master $role]} {
    fail "macro $role: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set macro($role) $inst
  set box [$inst getBBox]
  set x($role) [um [expr {[$box xMin] - [$core xMin]}]]
  set y($role) [um [expr {[$box yMin] - [$core yMin]}]]
  set top($role) [um [expr {[$box yMax] - [$core yMin]}]]
  set right($role) [um [expr {[$box xMax] - [$core xMin]}]]
  set orient($role) [$inst getOrient]
  note [format "macro %-13s %-5s x %8.2f y %8.2f %s" $role [$inst getOrient] $x($role) $y($role) [$inst getName]]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $role is [$inst getOrient], only R0 and MX are allowed"
  }
}
set tolerance 0.01

proc expect_macro {role orientation want_x want_y} {
  global x y orient tolerance
  if {![info exists x($role)]} return
  if {$orient($role) ne $orientation} {
    fail "macro $role is $orient($role), its pins must face the channel or logic ($orientation)"
  }
  if {![near $x($role) $want_x $tolerance] || ![near $y($role) $want_y $tolerance]} {
    fail [format "macro %s at (%.2f, %.2f), planned (%.2f, %.2f)" $role $x($role) $y($role) $want_x $want_y]
  }
}

if {[info exists macro(align_table)]} {
  lassign [list [um [[$macro(align_table) getMaster] getWidth]] [um [[$macro(align_table) getMaster] getHeight]]] table_width table_height
  set lower_y [expr {$core_height - 2 * $table_height - $pair_channel}]
  set north_x [expr {round(($table_west_gap + $table_width + $north_pair_gap) * 200) / 200.0}]
  expect_macro align_table MX $table_west_gap $lower_y
  expect_macro nco_table R0 $table_west_gap [expr {$core_height - $table_height}]
  expect_macro slope_table MX $north_x $lower_y
  expect_macro offset_table R0 $north_x [expr {$core_height - $table_height}]
}
expect_macro align_buffer MX 0 0
if {[info exists macro(capture_a)]} {
  set capture_height [um [[$macro(capture_a) getMaster] getHeight]]
  expect_macro capture_a MX $capture_x 0
  expect_macro capture_b MX $capture_x [expr {$capture_height + $pair_channel}]
}

# KEEP-OUTS
# Each macro needs a hard blockage on its closed sides and a half-density blockage over its pin channel.
# Detailed placement lifts the partial blockages and keeps them as a block property.
set hard {}
set partial {}
set kept [odb::dbStringProperty_find $block "partial blockages"]
if {$kept ne "NULL"} {
  set partial [$kept getValue]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  } else {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {boxes px py} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
      return 1
    }
  }
  return 0
}

proc overlapping {boxes cell} {
  lassign $cell cx1 cy1 cx2 cy2
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 < $x2 && $x1 < $cx2 && $cy1 < $y2 && $y1 < $cy2} {
      return 1
    }
  }
  return 0
}

set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach {role master pattern} $macro_roles {
  if {![info exists macro($role)]} continue
  set box [$macro($role) getBBox]
  set pins_north [expr {$orient($role) eq "MX"}]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set probes [list \
    west [expr {[$box xMin] - $halo_dbu / 2}] $mid_y \
    east [expr {[$box xMax] + $halo_dbu / 2}] $mid_y \
    south $mid_x [expr {[$box yMin] - $halo_dbu / 2}] \
    north $mid_x [expr {[$box yMax] + $halo_dbu / 2}]]
  foreach {side px py} $probes {
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} continue
    set pin_side [expr {($side eq "north" && $pins_north) || ($side eq "south" && !$pins_north)}]
    if {$pin_side} {
      if {[covered $hard $px $py]} {
        fail "macro $role: its pin side ($side) is under a hard blockage"
      }
    } elseif {![covered $hard $px $py]} {
      fail "macro $role: no hard keep-out on its $side side"
    }
  }
}
foreach pair {{align_table nco_table} {slope_table offset_table} {capture_a capture_b}} {
  lassign $pair lower upper
  if {![info exists macro($lower)] || ![info exists macro($upper)]} continue
  set px [expr {([[$macro($lower) getBBox] xMin] + [[$macro($lower) getBBox] xMax]) / 2}]
  set py [expr {([[$macro($lower) getBBox] yMax] + [[$macro($upper) getBBox] yMin]) / 2}]
  set channel [um [expr {[[$macro($upper) getBBox] yMin] - [[$macro($lower) getBBox] yMax]}]]
  if {![near $channel $pair_channel $tolerance]} {
    fail [format "channel between %s and %s is %.2f um, planned %.2f" $lower $upper $channel $pair_channel]
  }
  set density ""
  foreach box $partial {
    lassign $box x1 y1 x2 y2 limit
    if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} {
      set density $limit
    }
  }
  if {$density eq ""} {
    fail "channel between $lower and $upper has no partial blockage"
  } elseif {$density != $channel_density} {
    fail "channel between $lower and $upper allows $density% instead of $channel_density%"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[covered $hard [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr intruders
  }
}
note "cells inside hard keep-outs: $intruders"
if {$intruders} {
  fail "$intruders cells sit inside hard keep-outs"
}

# PINS
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {px py} {
  global die
  set distances [list west [expr {$px - [$die xMin]}] east [expr {[$die xMax] - $px}] \
    south [expr {$py - [$die yMin]}] north [expr {[$die yMax] - $py}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $closest} {
      set best $side
      set closest $distance
    }
  }
  return $best
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_edges [list \
  west [concat [bus rc_sample_a 24] srst_n sclk rc_servo_gate [bus rc_head 4] [bus rc_zone 5] [bus rc_sample_b 24]] \
  east [concat [bus sv_pos 32] sv_pos_valid sv_pos_consistent] \
  north [concat [bus ring_in_data 8] ring_in_valid rrst_n rclk ring_out_valid [bus ring_out_data 8]] \
  south [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]]
set listed 0
foreach {side pins} $pin_edges {
  set previous ""
  foreach pin $pins {
    incr listed
    set place [pin_place $pin]
    if {$place eq ""} {
      fail "pin $pin is missing or unplaced"
      continue
    }
    lassign $place px py layer
    if {[edge_of $px $py] ne $side} {
      fail "pin $pin is on the [edge_of $px $py] edge, planned $side"
    }
    set along [expr {$side in {west east} ? $py : $px}]
    if {$previous ne "" && $along <= $previous} {
      fail "pin $pin is out of order on the $side edge"
    }
    set previous $along
    set want_layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$layer ne $want_layer} {
      fail "pin $pin is on $layer, planned $want_layer"
    }
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$listed != $signal_pins} {
  fail "$signal_pins signal pins, $listed planned"
}
lassign [pin_place sclk] px py
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {$py ne "" && abs($py - $middle) > $pin_pitch * $dbu} {
  fail [format "sclk at y %.2f um, more than one pitch from mid-height %.2f" [um $py] [um $middle]]
}
note [format "sclk pin at (%.2f, %.2f) um" [um $px] [um $py]]
if {[info exists macro(slope_table)]} {
  foreach pin [dict get $pin_edges north] {
    lassign [pin_place $pin] px py
    if {$px ne "" && $px < [[$macro(slope_table) getBBox] xMax]} {
      fail "ring pin $pin is west of the north-east corner"
    }
  }
}
if {[info exists macro(align_buffer)] && [info exists macro(capture_a)]} {
  foreach pin [dict get $pin_edges south] {
    lassign [pin_place $pin] px py
    if {$px ne "" && ($px < [[$macro(align_buffer) getBBox] xMax] || $px > [[$macro(capture_a) getBBox] xMin])} {
      fail "scan pin $pin is outside the south gap"
    }
  }
}

# CLOCK REACH
# sclk sinks, registers and macro clock pins alike, stay within the clock reach of the sclk pin.
lassign [pin_place sclk] clock_x clock_y
set farthest 0
set farthest_pin ""
set beyond 0
foreach pin [all_registers -clock sclk -clock_pins] {
  if {"sclk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set distance [um [expr {abs($px - $clock_x) + abs($py - $clock_y)}]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_pin [get_full_name $pin]
  }
  if {$distance > $sclk_reach_limit} {
    incr beyond
  }
}
note [format "farthest sclk sink %.0f um from the sclk pin (%s)" $farthest $farthest_pin]
if {$beyond} {
  fail [format "%d sclk sinks lie beyond %.0f um of the sclk pin" $beyond $sclk_reach_limit]
}

# RING NODE
# The ring node and its reset synchronizer stay in the north-east corner under the ring pins.
set ring_x1 [expr {[$core xMin] + round(($table_west_gap + 2 * $table_width + $north_pair_gap + $macro_halo - 20.0) * $dbu)}]
set ring_y1 [expr {[$core yMin] + round(($core_height - 2 * $table_height - $pair_channel - $macro_halo - 20.0) * $dbu)}]
set ring_total 0
set ring_outside 0
foreach inst [$block getInsts] {
  if {![string match u_ring_node.* [$inst getName]] && ![string match u_rrst_sync.* [$inst getName]]} continue
  incr ring_total
  lassign [$inst getLocation] ix iy
  if {$ix < $ring_x1 || $iy < $ring_y1} {
    incr ring_outside
  }
}
note "ring node cells: $ring_total, outside the north-east corner: $ring_outside"
if {$ring_total == 0 || $ring_outside} {
  fail "$ring_outside of $ring_total ring node cells lie outside the north-east corner"
}

# CLOCK GATES
# Each gate stays within the gate radius of the sclk pin, with its enable register beside it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [$inst getLocation] gx gy
  set enable [[[[$inst findITerm GATE] getNet] getFirstOutput] getInst]
  lassign [$enable getLocation] ex ey
  set to_pin [um [expr {abs($gx - $clock_x) + abs($gy - $clock_y)}]]
  set to_enable [um [expr {abs($gx - $ex) + abs($gy - $ey)}]]
  note [format "clock gate %s: %.0f um from the sclk pin, enable register %.0f um away" [$inst getName] $to_pin $to_enable]
  if {$to_pin > $gate_radius} {
    fail "clock gate [$inst getName] is more than $gate_radius um from the sclk pin"
  }
  if {$to_enable > $gate_radius} {
    fail "enable register [$enable getName] is more than $gate_radius um from its gate"
  }
}

# ROUTING LAYERS
set top_signal [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
if {$top_signal > [[[$block getTech] findLayer Metal5] getRoutingLevel]} {
  fail "signals may route up to $max_routing_layer, above Metal5"
}
set top_metal2 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  # A routed database: every path, and every via whose top layer is TopMetal2, counts.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer ""
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
        fail "supply pin [$bterm getName] has a shape on $layer, planned TopMetal1"
      }
    }
  }
}
note "shapes on TopMetal2: $top_metal2"
if {$top_metal2} {
  fail "$top_metal2 shapes on TopMetal2, which belongs to the SoC"
}

# SCAN
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
note "scan flops $scan, plain flops $plain"
if {$plain} {
  fail "$plain flops are not scan flops"
}
if {$scan_chains_sclk != 8 || $scan_chains_rclk != 1} {
  fail "flow plans $scan_chains_sclk sclk and $scan_chains_rclk rclk chains instead of 8 and 1"
}
# Scan paths may pass port, repair and hold buffers, so the walk goes through them.
proc through_buffers {net} {
  set nets [list $net]
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_load {net} {
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

set stitched 0
for {set chain 0} {$chain < 9} {incr chain} {
  if {[scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]] ne ""} {
    incr stitched
  }
}
if {$stitched == 0} {
  note "scan chains: not stitched yet, chain check skipped"
} else {
  # A stitched chain runs from scan_in[i] through SCD and Q pins to scan_out[i], on one clock.
  set sclk_lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < $scan_chains_sclk ? "sclk" : "rclk"}]
    set registers {}
    foreach register [all_registers -clock $clock] {
      dict set registers [[sta::sta_to_db_inst $register] getName] 1
    }
    set length 0
    set last_first_stage 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set visited {}
    while {1} {
      set next [scan_load $net]
      if {$next eq "" || [dict exists $visited [$next getName]]} break
      dict set visited [$next getName] 1
      incr length
      if {![dict exists $registers [$next getName]]} {
        fail "chain $chain passes [$next getName], which is not clocked by $clock"
      }
      set last_first_stage [string match *stage1_q* [$next getName]]
      set net [[$next findITerm Q] getNet]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    note "scan chain $chain on $clock: $length flops"
    if {$clock eq "sclk"} {
      lappend sclk_lengths $length
    }
    if {$port_net ni [through_buffers $net]} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
    if {$length && $last_first_stage} {
      fail "chain $chain ends on a synchronizer's first stage"
    }
  }
  # The sclk chains are balanced to within a tenth of the longest.
  set longest [tcl::mathfunc::max {*}$sclk_lengths]
  set shortest [tcl::mathfunc::min {*}$sclk_lengths]
  if {$longest - $shortest > max(1, $longest / 10)} {
    fail "sclk chains run from $shortest to $longest flops"
  }
}

# SPARES
# Release 1.2 carries spare clusters, and SPARES=0 declares a database without them. A change list
# (CHANGES) names the spares that a metal-only change has used.
set spares_expected [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : 1}]
set found_spares [spare_instances $block]
set spare_insts [concat {*}[dict values $found_spares]]
if {!$spares_expected} {
  note "spares: none expected (SPARES=0)"
  if {[odb::dbStringProperty_find $block "spare clusters"] ne "NULL" || [llength $spare_insts]} {
    fail "spares: SPARES=0, but the database holds [llength $spare_insts] spare cells"
  }
} elseif {[catch {spare_clusters $block} spare_records]} {
  fail $spare_records
} else {
  # CLUSTER CONTENT
  set clusters {}
  set spare_area 0.0
  foreach record $spare_records {
    lassign $record column row
    set insts [expr {[dict exists $found_spares "$column $row"] ? [dict get $found_spares "$column $row"] : {}}]
    dict set clusters "$column $row" $insts
    set held {}
    foreach inst $insts {
      dict set held [$inst getName] [[$inst getMaster] getName]
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set cells [spare_cluster_cells $column $row]
    set wrong {}
    foreach cell $cells {
      lassign $cell name master
      if {![dict exists $held $name]} {
        lappend wrong "$name missing"
      } elseif {[dict get $held $name] ne $master} {
        lappend wrong "$name is a [dict get $held $name]"
      }
    }
    if {[llength $insts] != [llength $cells] || [llength $wrong]} {
      fail "spares: cluster ${column}_$row holds [llength $insts] cells, not the [llength $cells] of the convention ([join $wrong {, }])"
    }
  }
  set stray 0
  dict for {key insts} $found_spares {
    if {![dict exists $clusters $key]} {
      incr stray [llength $insts]
    }
  }
  if {$stray} {
    fail "spares: $stray spare cells belong to no recorded cluster"
  }
  note [format "spare clusters: %d, %d cells, %.0f um2 (%.2f points of utilization)" [dict size $clusters] \
    [llength $spare_insts] $spare_area [expr {100 * $spare_area / $core_area}]]

  # GUIDE REGIONS
  # A cluster counts in the smallest guide region that holds the mean of its cells' centres.
  set guides [spare_guides $block]
  if {![llength $guides]} {
    fail "spares: the database has no guide regions"
  }
  set counts {}
  foreach guide $guides {
    dict set counts [lindex $guide 0] 0
  }
  dict for {key insts} $clusters {
    if {![llength $insts]} continue
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict incr counts [spare_region $guides [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  note "spare clusters per guide region: [join [lmap {region count} $counts {list $region $count}] {, }]"
  foreach guide $guides {
    if {![dict get $counts [lindex $guide 0]]} {
      fail "spares: guide region [lindex $guide 0] holds no cluster"
    }
  }

  # KEEP-OUTS FOR SPARES
  # No spare cell overlaps a macro halo, a pin channel or its exit (pin guides and the partial
  # blockages), a hard keep-out, or the gate radius around the sclk pin.
  set halos {}
  foreach {role master pattern} $macro_roles {
    if {![info exists macro($role)]} continue
    set box [$macro($role) getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
  set channels [lmap box $partial {lrange $box 0 3}]
  foreach property [odb::dbProperty_getProperties $block] {
    if {[string match "pins *" [$property getName]]} {
      lappend channels [lmap value [[odb::dbStringProperty_find $block [$property getName]] getValue] {expr {round($value * $dbu)}}]
    }
  }
  set gate_radius_dbu [expr {$gate_radius * $dbu}]
  dict for {key insts} $clusters {
    set inside {}
    foreach inst $insts {
      set box [$inst getBBox]
      set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach {zone boxes} [list "in a macro halo" $halos "in a pin channel or its exit" $channels "in a hard keep-out" $hard] {
        if {[overlapping $boxes $cell]} {
          dict incr inside $zone
        }
      }
      set dx [expr {max([$box xMin] - $clock_x, $clock_x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $clock_y, $clock_y - [$box yMax], 0)}]
      if {hypot($dx, $dy) < $gate_radius_dbu} {
        dict incr inside [format "within %.0f um of the sclk pin" $gate_radius]
      }
    }
    dict for {zone count} $inside {
      fail "spares: cluster [join $key _] has $count cells $zone"
    }
  }

  # CHANGE LIST
  set listed {}
  if {[info exists ::env(CHANGES)]} {
    if {![file readable $::env(CHANGES)]} {
      fail "spares: change list $::env(CHANGES) is missing"
    } else {
      set file [open $::env(CHANGES)]
      set number 0
      set cuts 0
      while {[gets $file line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] kind name master reason
        set inst [$block findInst $name]
        if {[llength [split $line \t]] != 4 || $kind ni {used cut}} {
          fail "spares: change list line $number not understood: $line"
        } elseif {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
          fail "spares: change list line $number names $name ($master), which the database does not hold"
        } elseif {$kind eq "used" && $inst ni $spare_insts} {
          fail "spares: change list line $number uses $name, which is no spare"
        } elseif {$kind eq "used"} {
          dict set listed $name $reason
        } else {
          incr cuts
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
              fail "spares: cut cell $name still drives net [[$iterm getNet] getName]"
            }
          }
        }
      }
      close $file
      note "spare change list $::env(CHANGES): [dict size $listed] used, $cuts cut"
    }
  }

  # TIES AND LOADS
  # A spare is used once an input leaves its tie net, an output is connected or dont_touch is
  # cleared. A tie cell is used once its net gains or loses a pin, but it still ties, and only
  # counts as spent when it stops driving its own tie net.
  set tie_masters {}
  foreach {side tie} $spare_tie_cells {
    dict set tie_masters [lindex $tie 0] $side
  }
  set used {}
  set spent {}
  dict for {key insts} $clusters {
    lassign $key column row
    set expected [dict create lo {} hi {}]
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[dict exists $tie_masters $master] || ![dict exists $spare_ties $master]} continue
      set reasons {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} {
            lappend reasons "$pin drives $net_name"
          }
        } elseif {![dict exists $spare_ties $master $pin]} {
          fail "spares: the tie map has no entry for $master pin $pin"
        } else {
          set tie_net [spare_tie_net_name $column $row [dict get $spare_ties $master $pin]]
          dict lappend expected [dict get $spare_ties $master $pin] [$inst getName]/$pin
          if {$net_name ne $tie_net} {
            lappend reasons "$pin on $net_name"
          }
        }
      }
      if {![$inst isDoNotTouch]} {
        lappend reasons "dont_touch cleared"
      }
      if {[llength $reasons]} {
        dict set used [$inst getName] [join $reasons {, }]
        dict set spent [$inst getName] 1
      }
    }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {![dict exists $tie_masters $master]} continue
      set side [dict get $tie_masters $master]
      set tie_net [spare_tie_net_name $column $row $side]
      set net [[$inst findITerm [lindex [dict get $spare_tie_cells $side] 1]] getNet]
      set reasons {}
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        lappend reasons "does not drive $tie_net"
        dict set spent [$inst getName] 1
      } else {
        set loads {}
        set outside 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          if {[$iterm getInst] ni $insts} {
            incr outside
          }
        }
        if {[lsort $loads] ne [lsort [dict get $expected $side]]} {
          lappend reasons "$tie_net has [llength $loads] loads, [llength [dict get $expected $side]] by the tie map"
        }
        if {$outside} {
          lappend reasons "$outside of them outside the cluster"
        }
        if {[llength [$net getBTerms]]} {
          lappend reasons "$tie_net reaches a port"
        }
        if {![$net isDoNotTouch]} {
          lappend reasons "$tie_net without dont_touch"
        }
      }
      if {![$inst isDoNotTouch]} {
        lappend reasons "dont_touch cleared"
      }
      if {[llength $reasons]} {
        dict set used [$inst getName] [join $reasons {, }]
      }
    }
  }
  dict for {name reasons} $used {
    if {![dict exists $listed $name]} {
      fail "spares: $name is used but not listed as used ($reasons)"
    }
  }
  dict for {name reason} $listed {
    if {![dict exists $used $name]} {
      fail "spares: $name is listed as used ($reason) but is tied and unloaded"
    }
  }
  note "spares used: [dict size $used], listed as used: [dict size $listed]"

  # The stage check holds every other spare to its existence, master, placement and supplies.
  if {[catch {spare_check check [lsort -unique [concat [dict keys $used] [dict keys $listed]]]} message]} {
    fail $message
  }

  # DISTANCE TO SPARES
  # Sampled on a 10 um grid over the core outside macros, halos and hard keep-outs, to the nearest
  # spare of each type. Clusters on a square grid leave at most pitch / sqrt(2) from a point to the
  # nearest one. The bound allows a quarter more for clusters moved off their lattice point by a
  # keep-out, and 20 um for the legalizer's spread of a cluster. The pin channels and their exits,
  # with a halo's width around them, hold the macros' read and request registers and no cluster, so
  # their largest distance is reported without a bound.
  # On a changed database the rule holds the spares left unused. Where a change took a cluster's
  # last cell of a type, the nearest one left can be the next lattice point, a pitch away, so that
  # bound is the pitch plus the same shift and spread.
  set reach_bound [expr {$spare_pitch * 0.75 * sqrt(2) + 20.0}]
  set free_bound [expr {$spare_pitch * (1.0 + sqrt(2) / 4.0) + 20.0}]
  set exits {}
  foreach box $channels {
    lassign $box x1 y1 x2 y2
    lappend exits [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
  }
  set step [expr {10 * $dbu}]
  set samples {}
  for {set px [expr {[$core xMin] + $step / 2}]} {$px < [$core xMax]} {incr px $step} {
    for {set py [expr {[$core yMin] + $step / 2}]} {$py < [$core yMax]} {incr py $step} {
      if {[covered $halos $px $py] || [covered $hard $px $py]} continue
      lappend samples $px $py [expr {[covered $exits $px $py] ? "channel" : "area"}]
    }
  }
  set reach_sets [list placed {}]
  if {[dict size $spent]} {
    lappend reach_sets free $spent
  }
  foreach {counted excluded} $reach_sets {
    set positions {}
    foreach inst $spare_insts {
      if {[dict exists $excluded [$inst getName]]} continue
      set box [$inst getBBox]
      dict lappend positions [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set worst [dict create area {0 {}} channel {0 {}}]
    set beyond 0
    set sampled 0
    foreach {px py area} $samples {
      set point_worst 0
      dict for {master count} $spare_content {
        set nearest Inf
        foreach {sx sy} [expr {[dict exists $positions $master] ? [dict get $positions $master] : {}}] {
          set distance [expr {hypot($px - $sx, $py - $sy)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        set nearest [um $nearest]
        if {$nearest > [lindex [dict get $worst $area] 0]} {
          dict set worst $area [list $nearest [format "%s from (%.0f, %.0f)" $master \
            [um [expr {$px - [$core xMin]}]] [um [expr {$py - [$core yMin]}]]]]
        }
        set point_worst [expr {max($point_worst, $nearest)}]
      }
      if {$area eq "area"} {
        incr sampled
        if {$point_worst > ($counted eq "placed" ? $reach_bound : $free_bound)} {
          incr beyond
        }
      }
    }
    lassign [dict get $worst area] largest largest_at
    lassign [dict get $worst channel] largest_channel channel_at
    if {$counted eq "placed"} {
      note [format "spare reach: largest distance to the nearest spare of a type %.0f um (%s) over %d sample points, bound %.0f um" \
        $largest $largest_at $sampled $reach_bound]
      note [format "spare reach in pin channels and exits: largest %.0f um (%s), no bound" $largest_channel $channel_at]
      if {$beyond} {
        fail [format "spares: %d of %d sample points lie more than %.0f um from the nearest spare of a type (worst %.0f um, %s)" \
          $beyond $sampled $reach_bound $largest $largest_at]
      }
    } else {
      note [format "spare reach of the spares not used: largest %.0f um (%s), bound %.0f um; in pin channels and exits %.0f um (%s), no bound" \
        $largest $largest_at $free_bound $largest_channel $channel_at]
      if {$beyond} {
        fail [format "spares: %d of %d sample points lie more than %.0f um from the nearest unused spare of a type (worst %.0f um, %s)" \
          $beyond $sampled $free_bound $largest $largest_at]
      }
    }
  }
}

# RESULT
set file [open $report_name w]
puts $file [join $lines \n]
puts $file [expr {[llength $failures] ? "FLOORPLAN CHECK FAILED: [llength $failures] problems" : "FLOORPLAN CHECK PASSED"}]
close $file
if {[llength $failures]} {
  error "floorplan check: [llength $failures] problems, see $report_name"
}
puts "FLOORPLAN CHECK PASSED"
