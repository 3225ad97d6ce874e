source flow/settings.tcl
source flow/spare_check.tcl
source flow/reroute.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PINS STILL OVER THE RATIO
# The diode rounds can leave a gate unprotected when the router joins its diodes to the net only
# through a higher layer. In run 034 the diodes of trunk_be_4_out met its Metal3 run through a
# Metal4 hop, so pad_tap_be_13_0/A stayed at 238 of 200 on Metal3 after every round. Such a gate
# takes a larger cell of the same function instead, whose gate area brings the ratio under 85% of
# the limit.
proc violations {report} {
  set worst [dict create]
  set pin ""
  set ratio 0.0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list $inst $term $master]
    } elseif {[regexp {^\s*(?:Partial|Cumulative) area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.eE+-]+).*\(VIOLATED\)} $line -> required]} {
      if {$pin eq "" || $required <= 0} {
        error "antenna_fix: a violation without its pin or limit in $report: $line"
      }
      set factor [expr {$ratio / $required}]
      if {![dict exists $worst $pin] || [dict get $worst $pin] < $factor} {
        dict set worst $pin $factor
      }
    }
  }
  close $file
  return $worst
}

# Gate area of every input pin, read from the cell LEF.
proc gate_areas {lef} {
  set areas [dict create]
  set macro ""
  set pin ""
  set file [open $lef]
  foreach line [split [read $file] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
      if {![dict exists $areas $macro $pin] || [dict get $areas $macro $pin] < $area} {
        dict set areas $macro $pin $area
      }
    }
  }
  close $file
  return $areas
}

set antenna_nets [check_antennas -report_file $out/antenna_before.rpt]
puts "antenna nets at the start: $antenna_nets"
set worst [violations $out/antenna_before.rpt]
if {$antenna_nets != 0 && [dict size $worst] == 0} {
  error "antenna_fix: $antenna_nets antenna nets but no violated pin read from the report"
}

set areas [gate_areas $cell_lef]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# RESIZE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set resized 0
if {[dict size $worst]} {
  remove_fillers
  global_route -start_incremental
}
dict for {pin factor} $worst {
  lassign $pin inst_name term master_name
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master_name -> family size]} {
    error "antenna_fix: $inst_name/$term ($master_name) is over the ratio and is no buffer or inverter"
  }
  set needed [expr {[dict get $areas $master_name $term] * $factor / 0.85}]
  set choice ""
  foreach larger {2 4 8 16} {
    set name ${family}_$larger
    if {$larger <= $size || $name in $dont_use_cells || ![dict exists $areas $name $term]} continue
    if {[dict get $areas $name $term] >= $needed} {
      set choice $name
      break
    }
  }
  if {$choice eq ""} {
    error "antenna_fix: no cell of $family has the gate area of $needed um2 that $inst_name/$term needs"
  }
  set inst [$block findInst $inst_name]
  $inst swapMaster [[ord::get_db] findMaster $choice]
  puts [format "antenna_fix: %s/%s at %.2f times the limit, %s to %s" $inst_name $term $factor $master_name $choice]
  incr resized
}

# Only the resized cells move while they are legalized.
if {$resized} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTE AND FILL
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "antenna_fix: $resized cells resized, [dict size $touched] nets to route again"
close [open $out/route_drc.rpt w]
if {$resized} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  reroute $out [dict values $touched]
}
check_placement -verbose
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
set markers [violation_count $out/route_drc.rpt]
spare_check antenna_fix
write_db $out/fixed.odb

set summary [open $out/antenna_fix.summary w]
puts $summary "cells_resized $resized"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
if {$markers} {
  error "antenna_fix: $markers router violations, see $out/route_drc.rpt"
}
if {$antenna_nets} {
  error "antenna_fix: $antenna_nets antenna nets left, see $out/antenna.rpt"
}
file copy -force $out/fixed.odb $out/creek.odb
