source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views
read_constraints func
estimate_clock_latency
estimate_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs
# buffer_ports leaves out inputs under case analysis, so the test controls get theirs by hand.
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_input -net_name ${port}_buffered
}

# SLEW, CAPACITANCE AND FANOUT
# The margins leave room for detailed placement, which moves cells after the repair. The test
# controls are constant under case analysis, which repair would skip, so it is lifted meanwhile and
# scan_en gets a buffer tree to its 2,573 pins.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Tie cells are shared by up to eight nearby loads, mostly the macros' test and mask pins.
repair_tie_fanout -max_fanout 8 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -max_fanout 8 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

report_design_area
spare_check repair
write_db $out/creek.odb
