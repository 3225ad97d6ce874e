source flow/settings.tcl
source flow/parasitics.tcl
source flow/reroute.tcl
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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

# The patch's change list names the spares that it used. Their tie nets route again with the
# patched nets, and the diodes that this stage takes are added to the list.
set file [open $::env(CHANGES)]
set changes [split [string trim [read $file]] \n]
close $file
set used {}
foreach line $changes {
  lassign [split $line \t] kind name master reason
  if {[llength [split $line \t]] != 4 || $kind ni {used cut}} {
    error "route: unparsed line in $::env(CHANGES): $line"
  }
  if {$kind eq "used"} {
    lappend used $name
  }
}
if {![llength $used]} {
  error "route: no spare used in $::env(CHANGES)"
}

proc tie_nets {names} {
  global block
  set nets {}
  foreach name $names {
    if {![regexp {^spare_(\d+)_(\d+)_} $name -> column row]} {
      error "route: $name is not a spare"
    }
    foreach side {lo hi} {
      set net [$block findNet [spare_tie_net_name $column $row $side]]
      if {$net eq "NULL"} {
        error "route: no tie net [spare_tie_net_name $column $row $side]"
      }
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
set patched [lsort -unique [concat $patched [tie_nets $used]]]

# ROUTING
# The patch gives guides to its nets, the tie nets of its spares among them. The clock trunk's
# nets, which have a non-default rule, and the port nets are routed afresh with them. With only the
# patched nets dropped, the router found 1,270 spacing violations (1,260 with one net of the
# unpatched database dropped), 1,215 of them on trunk, rib and tap nets, and its next iteration
# removed none.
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
# A metal-only change takes no new diode. A net that breaks the rule gets the nearest unused spare
# antennanp on the first pin that the report names, moved off its cluster's low tie, and routes again
# with that tie net. A net left over after that stops the stage.
proc antenna_pins {report} {
  global block
  set pins [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst term]} {
      set pin [[$block findInst $inst] findITerm $term]
    } elseif {[string match *(VIOLATED)* $line] && ![dict exists $pins $net]} {
      if {$pin eq ""} {
        error "route: no pin before a violation of net $net in $report"
      }
      dict set pins $net $pin
    }
  }
  close $file
  return $pins
}

proc unused_diode {x y} {
  global block used
  set best ""
  dict for {cluster insts} [spare_instances $block] {
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$inst getName] in $used} continue
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [$net getName] ne [spare_tie_net_name {*}$cluster lo] || ![$inst isDoNotTouch]} continue
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $net]
      }
    }
  }
  if {$best eq ""} {
    error "route: no unused spare diode left"
  }
  return $best
}

set diodes {}
if {$antenna_nets} {
  set offending [antenna_pins $out/antenna.rpt]
  if {[dict size $offending] != $antenna_nets} {
    error "route: [dict size $offending] nets read from $out/antenna.rpt, $antenna_nets reported"
  }
  global_route -start_incremental
  set changed {}
  dict for {name pin} $offending {
    lassign [$pin getAvgXY] found x y
    lassign [unused_diode $x $y] distance diode tie
    set net [$block findNet $name]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
    $tie setDoNotTouch 1
    puts "route: released and rewired [$diode getName] from [$tie getName] to $name, [format %.2f [expr {$distance / 1000.0}]] um from [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lappend used [$diode getName]
    lappend diodes [$diode getName]
    lappend changes [join [list used [$diode getName] sg13g2_antennanp "antenna diode of $name"] \t]
    set tie_cell [[$tie getFirstOutput] getInst]
    if {[$tie_cell getName] ni $used} {
      lappend used [$tie_cell getName]
      lappend changes [join [list used [$tie_cell getName] [[$tie_cell getMaster] getName] "tie net [$tie getName] loses a diode"] \t]
    }
    lappend changed $net $tie
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  file rename -force $out/antenna.rpt $out/antenna_before_diodes.rpt
  set dropped [route_nets [lsort -unique [concat $patched $changed]]]
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}
check_placement -verbose
spare_check eco_route $used
write_db $out/routed.odb
set file [open $out/changes.txt w]
puts $file [join $changes \n]
close $file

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

set misses [check_timing_modes $out/routed.odb]
read_corner_spefs $out
estimate_rc {slow fast}
set electrical [electrical_misses $patched]
puts "route: [llength $misses] slack misses, [llength $electrical] electrical misses on the patched nets after routing"
# A metal-only change has no repair round: a miss stands in the summary and is left to sign-off.

# CHANGED PATHS
# The patched registers' data inputs at slow (setup) and fast (hold), in the func mode, and the
# worst setup path into merged_q, whose clamp selects now also drive the spare nor.
read_corner_spefs $out
file delete $out/paths.rpt
set registers {u_position_calc.consistent_q u_ring_node.tab_wdata[8] u_ring_node.tab_wdata[9]}
set merged {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
  if {$name in $registers} {
    report_checks -path_delay max -corner slow -to [get_pins [$inst getName]/D] -format full -digits 3 >> $out/paths.rpt
    report_checks -path_delay min -corner fast -to [get_pins [$inst getName]/D] -format full -digits 3 >> $out/paths.rpt
  } elseif {[string match {u_position_calc.merged_q\[*\]} $name]} {
    lappend merged [get_pins [$inst getName]/D]
  }
}
if {[llength $merged] != 32} {
  error "route: [llength $merged] merged_q registers found, expected 32"
}
report_checks -path_delay max -corner slow -to $merged -format full -digits 3 >> $out/paths.rpt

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
puts $summary "antenna_diodes [llength $diodes]"
puts $summary "antenna_nets $antenna_nets"
puts $summary "electrical_misses [llength $electrical]"
puts $summary "router_violations $markers"
foreach miss $misses {
  puts $summary "MISS $miss"
}
foreach miss $electrical {
  puts $summary "MISS electrical $miss"
}
close $summary

# Router violations and antennas stop the stage; a slack or electrical miss is left to sign-off and
# stands in the summary.
if {$markers || $antenna_nets} {
  error "route: $markers router violations, $antenna_nets antenna nets, see $out"
}
file copy -force $out/routed.odb $out/creek.odb
