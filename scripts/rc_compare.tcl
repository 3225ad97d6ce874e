# Global-route parasitic estimate against extraction on the same placement.
# Reads a routed database, routes it again globally with the flow's layer adjustments and estimates
# parasitics as the pre-route stages do, and writes that estimate as SPEF beside the database's
# extracted SPEF; scripts/rc_compare.py then compares the two net by net.
# INPUT: routed database; STAGE_DIR: output folder; ESTIMATE: "platform" (the kit's layer RC alone) or
# "flow" (the flow's corrected estimate, as set by estimate_rc in flow/settings.tcl).
source flow/settings.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

define_corners slow
read_db $::env(INPUT)
read_liberty -corner slow $slow_lib
foreach lib $macro_slow_libs {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_constraints func
if {$::env(ESTIMATE) eq "platform"} {
  source $platform_dir/setRC.tcl
} else {
  estimate_rc
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing -spef_file $out/estimate_$::env(ESTIMATE).spef
puts "rc_compare: wrote $out/estimate_$::env(ESTIMATE).spef"
