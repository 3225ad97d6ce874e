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
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS
# The fill is freed, diodes go in beside the gates, the fill comes back and the changed nets are
# routed again. That costs the router's first passes once more.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set found [check_antennas -report_file $out/antenna_before.rpt]
puts "antenna nets before repair: $found"
if {$found} {
  remove_fillers
  # Diodes only. In run 012 a repair that also inserted jumpers left the sclk port net with its
  # wires but without its port or load in the extraction, and jumpers are the likely cause.
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -diode_only
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
} else {
  close [open $out/route_drc.rpt w]
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
puts "antenna nets after repair: $antenna_nets"

# Every routed net keeps a terminal.
set orphans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend orphans [$net getName]
  }
}
if {[llength $orphans]} {
  error "antenna: [llength $orphans] routed nets without a terminal, first [lrange $orphans 0 9]"
}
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

set summary [open $out/antenna.summary w]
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
