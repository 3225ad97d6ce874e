# Macro pin loads and slews of a database at the slow corner, from its global routes (GUIDES) or from
# an extracted SPEF (SPEF), written to REPORT.
source flow/settings.tcl
source scripts/macro_pins.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
read_views
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_rc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
}
report_macro_pins $macro_slow_libs default $::env(REPORT)
