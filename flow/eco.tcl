source flow/settings.tcl
source flow/parasitics.tcl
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
set_dont_use $dont_use_cells

# Extracted parasitics at both corners, from a child session, since extraction drops the router's
# patches and the router then cannot read its own pin jogs back (DRT-1010). New wires are estimated
# with the platform's layer values.
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs $out
source $platform_dir/setRC.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Only resized and new cells move: every other cell is locked while they are legalized.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.03 -hold_margin 0.03 -repair_tns 100 -verbose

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

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"

# ROUTE AND FILL
# A database with nothing to repair keeps its routes untouched: started again on the routes of run
# 009 for six nets, the router took 18 minutes, through 1,424 spacing markers in its first passes.
if {$changed} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
} else {
  close [open $out/route_drc.rpt w]
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/creek.odb

# REPORTS
extract_corners $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast

set markers 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file

set summary [open $out/eco.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ns %.3f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "cells_changed $changed"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
