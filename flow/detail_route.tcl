source flow/settings.tcl
source flow/spare_check.tcl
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
estimate_rc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# FILL
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule. Placed ahead of the
# router, they are routed around and stay clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# A trial run can cap the router's iterations with ROUTE_ITERATIONS.
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log -verbose 1 {*}$route_options

# Diodes go in at the next stage, in a session of its own. Here, right after routing, the incremental
# global route inside repair_antennas stopped with GRT-0232 on 94 nets, and from the written database
# it ran.
set antenna_nets [check_antennas -report_file $out/antenna_routed.rpt]
puts "antenna nets after routing: $antenna_nets"

spare_check detail_route
# The router's patches are lost in extraction, so the database is written first.
write_db $out/creek.odb

# REPORTS
extract_corners $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

set markers 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file

set summary [open $out/detail_route.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ns %.3f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "router_violations $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
