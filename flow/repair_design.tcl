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

# RING NODE BUFFERS
# Timing-driven global placement buffers the ring node's nets while the ring cells are still held out
# of their corner, and they move into it only afterwards. Those buffers (named place<N>) stay where
# the ring cells were, up to 1,000 um from them: in run 029, place40008, an sg13g2_buf_1 in the middle
# of the core, drove 295.9 fF at sign-off on a route round the SLOPE table toward the corner. They are
# removed, with any buffer chained to them, so that repair buffers the nets again from the cells'
# places.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [[odb::dbStringProperty_find $block "ring box"] getValue] ring_x1 ring_y1 ring_x2 ring_y2
set placement_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^place\d+$} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $ring_x1 * $dbu || $x > $ring_x2 * $dbu || $y < $ring_y1 * $dbu || $y > $ring_y2 * $dbu} {
    lappend placement_buffers $inst
  }
}
set stranded {}
set added 1
while {$added} {
  set added 0
  foreach inst $placement_buffers {
    if {[dict exists $stranded [$inst getName]]} continue
    foreach pin {A X} {
      foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        set other [[$iterm getInst] getName]
        if {[string match u_ring_node.* $other] || [string match u_rrst_sync.* $other] || [dict exists $stranded $other]} {
          dict set stranded [$inst getName] 1
        }
      }
    }
    if {[dict exists $stranded [$inst getName]]} {
      incr added
    }
  }
}
# Without instances, remove_buffers takes every buffer of the design.
if {[dict size $stranded]} {
  remove_buffers {*}[dict keys $stranded]
}
puts "repair: removed [dict size $stranded] placement buffers of the ring node outside its corner"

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
