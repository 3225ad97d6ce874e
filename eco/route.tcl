source flow/settings.tcl
source flow/parasitics.tcl
source flow/reroute.tcl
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# NETS OF THE PATCH
set file [open $::env(NETS)]
set patched {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend patched $net
}
close $file

# ROUTING
# The patch gives guides to its nets, and a repair round to its own. The clock trunk's nets, which
# have a non-default rule, and the port nets are routed afresh with them. With only the patched nets
# dropped, the router found 1,270 spacing violations (1,260 with one net of the unpatched database
# dropped), 1,215 of them on trunk, rib and tap nets, and its next iteration removed none.
proc route_nets {nets} {
  global out
  set dropped [drop_wires [lsort -unique [concat $nets [port_nets] [rule_nets]]]]
  puts "route: wires of $dropped nets dropped, [llength $nets] of them changed"
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  return $dropped
}

set dropped [route_nets $patched]
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# ANTENNAS
# Diodes go on the pins of the new routes that break the rule, and only those nets route again.
set diodes 0
if {$antenna_nets} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr diodes
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm getNet] ni $changed} {
        lappend changed [$iterm getNet]
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  route_nets $changed
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}
check_placement -verbose
write_db $out/routed.odb

# TIMING
# Both modes at both corners on one extraction of the routed result, each mode in a child session.
# Extraction drops the router's patches, so it runs in a child session too.
proc check_timing_modes {db} {
  global out
  exec env INPUT=$db openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  set misses {}
  foreach mode {func shift} {
    exec env MODE=$mode INPUT=$db openroad -exit -no_init -threads $::env(THREADS) flow/eco_check.tcl \
      >@ stdout 2>@ stderr
    set file [open $out/timing_$mode.summary]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line name slack
      if {$slack < 0} {
        lappend misses "$name $slack"
      }
    }
    close $file
  }
  return $misses
}

# Slew, capacitance and fanout misses on the cells of the patched nets. The trunk buffers' fanout
# over 8 is the base's and is left alone.
proc electrical_misses {nets} {
  global out
  set cells [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/electrical.rpt
  set file [open $out/electrical.rpt]
  set misses {}
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(\S+)/\S+\s.*VIOLATED} $line -> cell]} continue
    if {[dict exists $cells $cell]} {
      lappend misses [string trim $line]
    }
  }
  close $file
  return $misses
}

# Each cell's master and connections, so that resized, added and rewired cells are found.
proc cell_signatures {} {
  global block
  set signatures [dict create]
  foreach inst [$block getInsts] {
    set pins [list [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set signatures [$inst getName] $pins
  }
  return $signatures
}

set misses [check_timing_modes $out/routed.odb]
read_corner_spefs $out
estimate_rc {slow fast}
set electrical [electrical_misses $patched]
puts "route: [llength $misses] slack misses, [llength $electrical] electrical misses on the patched nets after routing"

# REPAIR ROUND
# One round, only where the routed patch misses. Cells are resized in place, without pin swaps or
# clones; cells that keep master and connections are locked while the new and resized ones are
# legalized.
set repaired 0
if {[llength $misses] || [llength $electrical]} {
  set before [cell_signatures]
  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -verbose
  set_case_analysis 0 [get_ports scan_mode]
  set after [cell_signatures]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr repaired
    puts "route: repair [expr {[dict exists $before $name] ? "changed" : "added"}] $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm getNet] ni $changed} {
        lappend changed [$iterm getNet]
      }
    }
  }
  if {$repaired} {
    filler_placement $fill_cells
    global_connect
    route_nets $changed
    check_placement -verbose
    write_db $out/routed.odb
    set misses [check_timing_modes $out/routed.odb]
  }
}

# CHANGED PATHS
# The patched registers' data inputs at slow (setup) and fast (hold), in the func mode.
read_corner_spefs $out
file delete $out/paths.rpt
set registers {u_position_calc.consistent_q u_ring_node.tab_wdata[8] u_ring_node.tab_wdata[9]}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
  if {$name in $registers} {
    report_checks -path_delay max -corner slow -to [get_pins [$inst getName]/D] -format full -digits 3 >> $out/paths.rpt
    report_checks -path_delay min -corner fast -to [get_pins [$inst getName]/D] -format full -digits 3 >> $out/paths.rpt
  }
}

# RESULTS
set markers [violation_count $out/route_drc.rpt]
set summary [open $out/route.summary w]
foreach mode {func shift} {
  set file [open $out/timing_$mode.summary]
  puts $summary [string trim [read $file]]
  close $file
}
puts $summary "nets_patched [llength $patched]"
puts $summary "nets_dropped $dropped"
puts $summary "antenna_diodes $diodes"
puts $summary "antenna_nets $antenna_nets"
puts $summary "electrical_misses [llength $electrical]"
puts $summary "repair_cells $repaired"
puts $summary "router_violations $markers"
foreach miss $misses {
  puts $summary "MISS $miss"
}
close $summary

# Router violations and antennas stop the stage; a slack miss is left to sign-off and stands in the
# summary.
if {$markers || $antenna_nets} {
  error "route: $markers router violations, $antenna_nets antenna nets, see $out"
}
file copy -force $out/routed.odb $out/creek.odb
