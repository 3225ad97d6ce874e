source flow/settings.tcl
set corner $::env(CORNER)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# VIEWS
# The kit has no SRAM views at -40 C, so the fast corner takes the SRAMs at -55 C.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "power: unknown corner $corner"
}
lassign [dict get $views $corner] cell_view macro_view
set libraries [list $platform_dir/lib/$cell_view.lib]
foreach master $macro_masters {
  lappend libraries $sram_dir/lib/${master}_$macro_view.lib
}
foreach file [concat $libraries [list $::env(INPUT) $::env(SAIF_IDLE) $::env(SAIF_LOAD)]] {
  if {![file readable $file]} {
    error "power: cannot read $file"
  }
}

read_db $::env(INPUT)
foreach library $libraries {
  read_liberty $library
}
set ::clock_tree_built 1
read_constraints func

# PARASITICS
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
switch $::env(PARASITICS) {
  extract {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "power: the database has no routed wires to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/creek_$corner.spef
    read_spef $out/creek_$corner.spef
    set parasitics "extracted with rcx_patterns.rules"
  }
  spef {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
  }
  placement {
    estimate_parasitics -placement
    set parasitics "placement estimate (stand-in before routing)"
  }
  default {
    error "power: unknown parasitics $::env(PARASITICS)"
  }
}

# UNCONNECTED INPUTS
# A cell input with no net is held at 0 in the simulation, so it is set static low here. The
# placed database has such pins until the scan chains are stitched.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "power: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend floating $pin
    }
  }
}
if {[llength $floating]} {
  set_power_activity -pins $floating -density 0 -duty 0
}

# SPARES
set spare_cells [get_cells -quiet spare_*]

# WINDOWS
set results [open $out/power_$corner.txt w]
puts $results "corner $corner"
puts $results "parasitics $parasitics"
puts $results "floating_inputs [llength $floating]"
puts $results "spare_cells [llength $spare_cells]"
array set keys {}
set scene [sta::parse_scene keys]
foreach window {idle load} {
  set saif $::env(SAIF_[string toupper $window])
  if {![read_saif -scope creek_tb/dut $saif]} {
    error "power: $saif could not be read"
  }

  report_activity_annotation > $out/annotation_${window}_$corner.txt
  set counts [dict create saif 0 input 0 unannotated 0]
  set file [open $out/annotation_${window}_$corner.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(saif|input|unannotated)\s+(\d+)$} [string trim $line] -> kind count]} {
      dict set counts $kind $count
    }
  }
  close $file
  set pins [expr {[dict get $counts saif] + [dict get $counts input] + [dict get $counts unannotated]}]
  if {$pins == 0} {
    error "power: no pins counted in the $window annotation"
  }
  puts $results [format "annotated_%s %.5f %d %d %d %d" $window [expr {double([dict get $counts saif]) / $pins}] \
    [dict get $counts saif] [dict get $counts input] [dict get $counts unannotated] $pins]

  report_power -digits 6 > $out/report_power_${window}_$corner.txt
  set power [sta::design_power $scene]
  foreach {group offset} {total 0 sequential 4 combinational 8 clock 12 macros 16 pads 20} {
    lassign [lrange $power $offset [expr {$offset + 3}]] internal switching leakage sum
    set groups($group) [list $internal $switching $leakage $sum]
    puts $results "${group}_$window $internal $switching $leakage $sum"
  }
  set cells {}
  foreach total $groups(total) macro $groups(macros) pad $groups(pads) {
    lappend cells [expr {$total - $macro - $pad}]
  }
  puts $results "cells_$window [join $cells]"

  # Spare cells, tied and unloaded, so their power is leakage and is listed apart.
  set spare_power {0.0 0.0 0.0 0.0}
  foreach inst $spare_cells {
    set spare_power [lmap sum $spare_power part [lrange [sta::instance_power $inst $scene] 0 3] {expr {$sum + $part}}]
  }
  puts $results "spares_$window [join $spare_power]"
}
close $results
puts "power: $corner corner written to $out/power_$corner.txt"
