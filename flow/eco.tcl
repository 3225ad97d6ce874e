source flow/settings.tcl
source flow/spare_check.tcl
source flow/parasitics.tcl
source flow/reroute.tcl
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Extracted parasitics at both corners, from a child session, since extraction drops the router's
# patches and the router then cannot read its own pin jogs back (DRT-1010). New wires are estimated
# with the platform's layer values.
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs $out
estimate_rc {slow fast}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Only resized and new cells move: every other cell is locked while they are legalized.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental
# With scan_mode free, the func constraints also time the reset ports through the synchronizers'
# bypass to every flop, the shift mode's 8.51 ns bound, which no earlier stage repairs. In run 013
# the rrst_n tree to the ring node read 10.37 ns through six sg13g2_buf_1 (shift setup -2.141 ns).
report_check_types -max_slew -max_capacitance -violators -digits 3
unset_case_analysis [get_ports scan_mode]

# Slew and capacitance are repaired with a 25% margin, because the repair reads the changed nets on
# global routes: in run 016 it left 25 nets over 300 fF at slow, up to 366 fF once extracted, and
# macro read data over the 64 fF limit of the SRAM's outputs.
repair_design -slew_margin 25 -cap_margin 25

# Clock pins get their slew limit of 150 ps at the typical corner, which the flow does not load. A
# clock buffer whose sink reads more than 160 ps at slow takes the next drive strength: in run 016 an
# rclk buffer gave 251 ps at slow and 184 ps at typical, and run 021 signed off at 145 ps typical
# with 180 ps as the bound.
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.16} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $upsized [$inst getName]] || ![dict exists $stronger $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  dict set upsized [$inst getName] 1
  puts "eco: [$inst getName] $master to [dict get $stronger $master] for [get_full_name $pin]"
}
puts "eco: clock buffers upsized for clock-pin slew: [dict size $upsized]"

# The margins are the spread between runs of one commit after the antenna rounds, about 0.1 ns for
# setup and 0.02 ns for hold, so that a round started from the worse figure still closes.
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose
set_case_analysis 0 [get_ports scan_mode]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# ROUTE AND FILL
# A database with nothing to repair keeps its routes untouched. Otherwise the changed nets are routed
# again, and antennas that the new routes make are repaired in rounds as in the antenna stage.
close [open $out/route_drc.rpt w]
if {$changed} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  reroute $out [dict values $touched]
} else {
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose
spare_check [file tail $out]
write_db $out/eco_routed.odb
set result [antenna_rounds $out $out/eco_routed.odb $out/antenna.rpt]
set mended [mend_rounds $out $result]
if {$mended ne $result} {
  set result [antenna_rounds $out $mended $out/antenna.rpt]
}
set antenna_nets [check_antenna_file $result $out/antenna.rpt]
if {$result ne "$out/eco_routed.odb"} {
  spare_check_file "[file tail $out] antenna rounds" $result
}
# The result is kept under a name that make does not delete when the stage fails, and copied to the
# stage's result at the end.
file copy -force $result $out/routed.odb

# REPORTS
# Both modes at both corners, each mode in a child session on one extraction of the result.
exec env INPUT=$out/routed.odb openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach mode {func shift} {
  exec env MODE=$mode INPUT=$out/routed.odb openroad -exit -no_init -threads $::env(THREADS) flow/eco_check.tcl \
    >@ stdout 2>@ stderr
}

set markers [violation_count $out/route_drc.rpt]

set summary [open $out/eco.summary w]
set misses {}
foreach mode {func shift} {
  set file [open $out/timing_$mode.summary]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name slack
    puts $summary $line
    if {$slack < 0} {
      lappend misses "$name $slack"
    }
  }
  close $file
}
puts $summary "cells_changed $changed"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $markers"
puts $summary "antenna_nets $antenna_nets"
foreach miss $misses {
  puts $summary "MISS $miss"
}
close $summary
puts "eco: [llength $misses] slack misses after the repair"

# Router violations stop the flow. A slack miss is left to sign-off, which judges it on its own
# extraction, and stands in the summary.
if {$markers} {
  error "eco: $markers router violations, see $out/route_drc.rpt"
}
file copy -force $out/routed.odb $out/creek.odb
