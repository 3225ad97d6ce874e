source flow/settings.tcl
source flow/reroute.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ONE ROUND
set block [ord::get_db_block]
set file [open $::env(NETS)]
set nets {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: no net $name"
  }
  lappend nets $net
}
close $file
remove_fillers
reroute $out $nets
puts "mend round: [llength $nets] nets routed again, [violation_count $out/route_drc.rpt] router violations left"
write_db $::env(OUTPUT)
