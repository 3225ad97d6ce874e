source flow/settings.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views
read_constraints $mode
estimate_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clocks propagated
} else {
  estimate_clock_latency
  set clocks "ideal, source latency sclk $sclk_latency_estimate ns, rclk $rclk_latency_estimate ns, gates $gate_latency_estimate ns"
}

check_constraints $out/check_setup_$mode.txt

# REPORTS
set report $out/timing_$mode.txt
set file [open $report w]
puts $file "mode $mode, slow corner, placement parasitics, clocks $clocks"
close $file
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $out/timing_$mode.summary w]
foreach {name side} {setup max hold min} {
  puts $summary [format "%s_wns_ns %.3f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $summary [format "%s_tns_ns %.3f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $summary
