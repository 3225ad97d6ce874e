source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# DESIGN AND CORNERS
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
set ::clock_tree_built 1
read_constraints func
estimate_rc {slow fast}
set_dont_use $dont_use_cells

# ROUTING MODEL
# Metal2 and Metal3 are reduced most, which keeps the detailed router out of crowded lower layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes its congestion report only where overflow remains, so an old report is removed
# before each pass.
proc step {name} {
  puts "global_route: $name at [clock format [clock seconds] -format %T]"
}

proc route_moved_nets {} {
  global out
  file delete $out/congestion.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
  estimate_parasitics -global_routing
}

# Nets with pins on both sides of a macro must go round it through a channel mouth. The router finds
# those detours only after some 20 rip-up rounds, so it gets 30.
step "global_route"
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Routed wires read about 0.6 ns worse than the placement estimate on the correlator sums and the
# scale multiply. Repair runs on the routes, and only the nets that legalization moved are routed again.
# The hold margin covers the SRAM read and write paths, which read up to 0.1 ns worse once extracted.
# The setup margin of 0.3 ns adds the run-to-run spread of this stage to it: two runs of one commit
# that differed only in the names of the trunk diodes read +0.076 and -0.090 ns here.
step "repair_design"
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin -verbose
route_moved_nets

step "repair_timing"
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1 -repair_tns 100 -verbose
route_moved_nets

# ANTENNA DIODES AT THE SRAMS
# check_antennas sees an SRAM input's gate area but not the macro's own wire on that input, which
# takes up to 41% of the limit (the pins' ANTENNAMAXAREACAR), nor the gates behind an SRAM output
# whose wire reaches the output only through a higher layer. So every SRAM input that a logic cell
# drives gets a diode just outside the macro's edge at the pin, and every gate that an SRAM output
# drives gets one beside its pin, after the last netlist repair so that no buffer comes between.
# Inputs held by a tie cell get none: the tie's own diffusion joins them on the lowest layers.
step "sram diodes"
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set pin_diodes 0
set load_diodes 0
set tied_inputs 0
set unplaced {}
set far {}
# Rows along the capture SRAMs' pin edges are up to 96% full within 40 um of the pins, so an SRAM
# input whose nearest free window lies farther takes one within far_reach um: it still
# joins the net's wire on the layers between the pin and the logic. A gate's diode stays within
# diode_reach um, since each one far off adds to an SRAM output's load.
set diode_reach 40.0
set far_reach 120.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# FREE SITES
# The rows along the SRAMs' pin edges are nearly full, and the legalizer moves a diode set over a cell
# to the nearest free site in a diamond, up to 200 um away. So each diode goes straight into the free
# window of its width nearest to its target, searched over a map of the sites: a row's sites are free
# unless a cell or a hard blockage covers them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_x0 Inf
set grid_y0 Inf
set grid_x1 0
set grid_y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set grid_x0 [expr {min($grid_x0, [$box xMin])}]
  set grid_y0 [expr {min($grid_y0, [$box yMin])}]
  set grid_x1 [expr {max($grid_x1, [$box xMax])}]
  set grid_y1 [expr {max($grid_y1, [$box yMax])}]
}
set grid_columns [expr {($grid_x1 - $grid_x0) / $site_width}]
set grid_rows [expr {($grid_y1 - $grid_y0) / $row_height}]
array set site_map {}
array set row_orient {}
for {set r 0} {$r < $grid_rows} {incr r} {
  set site_map($r) [string repeat 1 $grid_columns]
}
proc mark_sites {x1 y1 x2 y2 value} {
  global site_map grid_x0 grid_y0 grid_columns grid_rows site_width row_height
  set c1 [expr {max(0, ($x1 - $grid_x0) / $site_width)}]
  set c2 [expr {min($grid_columns, ($x2 - $grid_x0 + $site_width - 1) / $site_width)}]
  set r1 [expr {max(0, ($y1 - $grid_y0) / $row_height)}]
  set r2 [expr {min($grid_rows, ($y2 - $grid_y0 + $row_height - 1) / $row_height)}]
  if {$c2 <= $c1} return
  for {set r $r1} {$r < $r2} {incr r} {
    set site_map($r) [string replace $site_map($r) $c1 [expr {$c2 - 1}] [string repeat $value [expr {$c2 - $c1}]]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  mark_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  set row_orient([expr {([$box yMin] - $grid_y0) / $row_height}]) [$row getOrient]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  mark_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  mark_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}

# Lower-left corner of the free window of width dbu nearest to (x, y), within reach um, or {}.
proc free_window {x y width reach} {
  global site_map grid_x0 grid_y0 grid_columns grid_rows site_width row_height block
  set sites [expr {($width + $site_width - 1) / $site_width}]
  set empty [string repeat 0 $sites]
  set reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]
  set target_column [expr {int(round(($x - $grid_x0) / double($site_width)))}]
  set target_row [expr {int(floor(($y - $grid_y0) / double($row_height)))}]
  set row_reach [expr {int($reach_dbu / $row_height) + 1}]
  set column_reach [expr {int($reach_dbu / $site_width) + 1}]
  set best {}
  set best_distance Inf
  for {set r [expr {max(0, $target_row - $row_reach)}]} {$r <= min($grid_rows - 1, $target_row + $row_reach)} {incr r} {
    set dy [expr {abs($grid_y0 + $r * $row_height + $row_height / 2 - $y)}]
    if {$dy >= $best_distance} continue
    set line $site_map($r)
    set low [expr {max(0, $target_column - $column_reach)}]
    set high [expr {min($grid_columns - $sites, $target_column + $column_reach)}]
    # Nearest window at or right of the target, then at or left of it.
    set right [string first $empty $line [expr {max($low, $target_column)}]]
    if {$right >= 0 && $right <= $high} {
      set distance [expr {$dy + abs($right - $target_column) * $site_width}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $r $right]
      }
    }
    set left [string last $empty $line [expr {min($high, $target_column) + $sites - 1}]]
    if {$left >= $low} {
      set distance [expr {$dy + abs($target_column - $left) * $site_width}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $r $left]
      }
    }
  }
  if {$best eq {} || $best_distance > $reach_dbu} {
    return {}
  }
  lassign $best r c
  set x1 [expr {$grid_x0 + $c * $site_width}]
  set y1 [expr {$grid_y0 + $r * $row_height}]
  mark_sites $x1 $y1 [expr {$x1 + $sites * $site_width}] [expr {$y1 + $row_height}] 1
  return [list $x1 $y1 $r]
}

# A diode at the free window nearest to (x, y), or none if no window lies within reach um.
proc add_diode {name net x y reach} {
  global block diode_master diode_width row_orient
  set window [free_window $x $y $diode_width $reach]
  if {$window eq {}} {
    return ""
  }
  lassign $window x1 y1 r
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $row_orient($r)
  $diode setLocation $x1 $y1
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
    if {[$iterm getIoType] eq "INPUT"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "global_route: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied_inputs
        continue
      }
      # Pins lie on one edge of the macro: the diode goes in the row just outside it.
      if {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]} {
        set y [$box yMax]
      } else {
        set y [expr {[$box yMin] - $diode_height}]
      }
      set diode [add_diode sram_diode_$pin_diodes $net $x $y $diode_reach]
      if {$diode eq ""} {
        set diode [add_diode sram_diode_$pin_diodes $net $x $y $far_reach]
        if {$diode ne ""} {
          lappend far "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
        }
      }
      if {$diode eq ""} {
        lappend unplaced "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
      }
      incr pin_diodes
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} continue
        set box_load [$load getBBox]
        if {[add_diode sram_load_diode_$load_diodes $net [expr {[$box_load xMin] - $diode_width / 2}] [$box_load yMin] $diode_reach] eq ""} {
          lappend unplaced "[[$load getInst] getName]/[[$load getMTerm] getName] [$net getName]"
        }
        incr load_diodes
      }
    }
  }
}
global_connect
puts "sram diodes: $pin_diodes SRAM inputs and $load_diodes gates that SRAMs drive to protect, $tied_inputs tied inputs without"
if {$pin_diodes == 0 || $load_diodes == 0} {
  error "global_route: no SRAM diodes placed"
}

# Legalization should leave the diodes where they were put. One that still lands farther than its
# reach from its pin protects little and adds wire (one SRAM output went 2% over its load limit with such
# diodes), so it is removed, and the count is reported.
file delete $out/congestion.rpt
global_route -start_incremental
detailed_placement
set removed {}
foreach inst [$block getInsts] {
  if {![string match sram_*diode_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set diode_box [$iterm getBBox]
  set best Inf
  foreach other [$net getITerms] {
    if {[[$other getInst] getMaster] eq $diode_master || [$other getIoType] ne "INPUT"} continue
    set box [$other getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$diode_box xMin] - [$diode_box xMax]) + \
      abs([$box yMin] + [$box yMax] - [$diode_box yMin] - [$diode_box yMax])) / 2.0 / [$block getDbUnitsPerMicron]}]
    set best [expr {min($best, $distance)}]
  }
  set reach [expr {[string match sram_diode_* [$inst getName]] ? $far_reach : $diode_reach}]
  if {$best > $reach} {
    lappend removed [format "%s %s %.1f" [$inst getName] [$net getName] $best]
  }
}
foreach line $removed {
  set inst [$block findInst [lindex $line 0]]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
}
set file [open $out/sram_diodes.txt w]
puts $file "pins to protect: $pin_diodes SRAM inputs, $load_diodes gates that SRAMs drive"
puts $file "tied SRAM inputs without a diode: $tied_inputs"
puts $file "SRAM inputs whose diode lies $diode_reach to $far_reach um away: [llength $far]"
foreach line $far {
  puts $file "  $line"
}
puts $file "pins without a free window within reach: [llength $unplaced]"
foreach line $unplaced {
  puts $file "  $line"
}
puts $file "removed after legalization, farther than their reach from the nearest input on the net: [llength $removed]"
foreach line $removed {
  puts $file "  $line"
}
close $file
puts "sram diodes: [llength $far] SRAM inputs with a diode $diode_reach to $far_reach um away, [llength $unplaced] pins without a free window, [llength $removed] removed after legalization, list in $out/sram_diodes.txt"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The other diodes go in after detailed routing. Repair on the global routes took 50 minutes here,
# one pass of incremental routing per round, and still left 16 nets for the detailed routes.

step "checks"
check_placement -verbose
source scripts/macro_pins.tcl
report_macro_pins $macro_slow_libs slow $out/macro_pins.txt

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
set summary [open $out/global_route.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ns %.3f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $file
}
puts $summary "overflow $overflow"
close $summary

spare_check global_route
write_guides $out/route.guide
write_db $out/creek.odb
