source flow/settings.tcl
source flow/reroute.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views
estimate_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ONE ROUND
# Diodes go in with a wide margin, because the routes that follow differ a little from the ones they
# were chosen on: with a margin of 10, 17 nets were left over 200 in run 012, at ratios up to 336.
# The incremental global route inside the repair stopped with GRT-0232 in the router's own session,
# so every round is a session of its own.
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
remove_fillers
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only
set changed {}
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] != [llength [$net getITerms]]} {
    lappend changed $net
  }
}
reroute $out $changed
set antenna_nets [check_antennas -report_file $::env(REPORT)]
puts "antenna round: [llength $changed] nets changed, $antenna_nets antenna nets left"
write_db $::env(OUTPUT)
