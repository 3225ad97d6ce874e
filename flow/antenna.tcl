source flow/settings.tcl
source flow/spare_check.tcl
source flow/parasitics.tcl
source flow/reroute.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# ANTENNAS
# Diodes go in beside the gates and the changed nets are routed again, in rounds of their own until
# none is left.
# The input's own violations stand until a round routes again.
file copy -force [file join [file dirname $::env(INPUT)] route_drc.rpt] $out/route_drc.rpt
set result [antenna_rounds $out $::env(INPUT) $out/antenna.rpt]
set mended [mend_rounds $out $result]
if {$mended ne $result} {
  set result [antenna_rounds $out $mended $out/antenna.rpt]
}

# DESIGN AND CORNERS
define_corners slow fast
read_db $result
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
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
puts "antenna nets after repair: $antenna_nets"

# Every routed net keeps a terminal.
set orphans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend orphans [$net getName]
  }
}
spare_check antenna
# The database is written ahead of the checks and the extraction, under a name that make does not
# delete when the stage fails, and copied to the stage's result only once every check has passed.
write_db $out/repaired.odb
if {[llength $orphans]} {
  error "antenna: [llength $orphans] routed nets without a terminal, first [lrange $orphans 0 9]"
}

# REPORTS
extract_corners $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

set markers [violation_count $out/route_drc.rpt]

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
if {$markers} {
  error "antenna: $markers router violations, see $out/route_drc.rpt"
}
file copy -force $out/repaired.odb $out/creek.odb
