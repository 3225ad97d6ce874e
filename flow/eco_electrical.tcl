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

# The scan_en tree is repaired too: under its case analysis the earlier rounds skipped it, and in
# run 018 its buffers read input slews of up to 3.256 ns at slow against 2.507 ns once routed.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 3

# SRAM outputs drive at most 64 fF, and repair does not buffer them: in run 018 the upper capture
# macro's read data reached 98.6 fF at slow, toward registers up to 500 um away. A read-data net
# that spans more than 150 um gets a buffer beside the macro pin.
set dout_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set dout_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found px py
      if {$found} {
        lappend xs $px
        lappend ys $py
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 150 * [$block getDefUnits]} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set buffer [odb::dbInst_create $block $dout_buffer "macro_out_$dout_buffers"]
    set out_net [odb::dbNet_create $block "macro_out_${dout_buffers}_net"]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    incr dout_buffers
  }
}
puts "eco: macro outputs given a buffer: $dout_buffers"

# Repair reads new and changed nets from its estimate, so it leaves a long routed wire into an SRAM
# input over the macro's slew limit. In trial 031 an sg13g2_buf_2 left by global placement 430 um
# west of the upper capture macro gave A_DIN[37] 0.601 ns against 0.595 ns at slow. A macro input
# whose slew at slow passes 0.5 ns gets a buffer beside its pin.
set din_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [set slew [get_property $pin slew_max]] <= 0.5} continue
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $dout_buffer "macro_in_$din_buffers"]
    set out_net [odb::dbNet_create $block "macro_in_${din_buffers}_net"]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $out_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    puts [format "eco: %s at %.3f ns from %s gets macro_in_%d" $name $slew [$net getName] $din_buffers]
    incr din_buffers
  }
}
puts "eco: macro inputs given a buffer: $din_buffers"

# A register clock pin still over 160 ps at slow after the first rounds hangs on a long wire whose
# driver is already the largest buffer, and gets a buffer of its own beside it. In run 024 an rclk
# net from the pin channel reached u_table_store.a_addr_q[0] south of the SLOPE table at 240 ps at
# slow and 183 ps at typical, from an sg13g2_buf_16.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.16} {
    lappend slow_clock_pins [list [sta::sta_to_db_pin $pin] [get_full_name $pin] [get_property $pin slew_max]]
  }
}
set clock_buffers 0
foreach entry $slow_clock_pins {
  lassign $entry iterm name slew
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $clock_buffer "clock_pin_buffer_$clock_buffers"]
  set out_net [odb::dbNet_create $block "clock_pin_buffer_${clock_buffers}_net"]
  $out_net setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  puts [format "eco: %s at %.3f ns from %s gets clock_pin_buffer_%d" $name $slew [$net getName] $clock_buffers]
  incr clock_buffers
}
puts "eco: clock pins given a buffer: $clock_buffers"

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
spare_check eco_electrical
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
