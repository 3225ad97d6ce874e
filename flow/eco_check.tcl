source flow/settings.tcl
source flow/parasitics.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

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
read_constraints $mode
read_corner_spefs $out

# SLACK
set summary [open $out/timing_$mode.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    puts $summary [format "%s_%s_%s_wns_ns %.3f" $mode $name $corner $slack]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
