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

# ANTENNAS
# Diodes go in after detailed routing. Repair on the global routes took 50 minutes here, one pass
# of incremental routing per round, and still left 16 nets for the detailed routes.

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
