source flow/settings.tcl
source flow/spare_check.tcl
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
estimate_rc {slow fast}
set_dont_use $dont_use_cells

# ROUTING MODEL
# Metal2 and Metal3 are reduced most, which keeps the detailed router out of crowded lower layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes its congestion report only where overflow remains, so an old report is removed
# before each pass.
proc step {name} {
  puts "global_route: $name at [clock format [clock seconds] -format %T]"
}

proc route_moved_nets {} {
  global out
  file delete $out/congestion.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
  estimate_parasitics -global_routing
}

# Nets with pins on both sides of a macro must go round it through a channel mouth. The router finds
# those detours only after some 20 rip-up rounds, so it gets 30.
step "global_route"
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Routed wires read about 0.6 ns worse than the placement estimate on the correlator sums and the
# scale multiply. Repair runs on the routes, and only the nets that legalization moved are routed again.
# The hold margin covers the SRAM read and write paths, which read up to 0.1 ns worse once extracted.
# The setup margin of 0.3 ns adds the run-to-run spread of this stage to it: two runs of one commit
# that differed only in the names of the trunk diodes read +0.076 and -0.090 ns here.
step "repair_design"
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin -verbose
route_moved_nets

step "repair_timing"
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1 -repair_tns 100 -verbose
route_moved_nets

# ANTENNA DIODES AT THE SRAMS
# check_antennas sees an SRAM input's gate area but not the macro's own wire on that input, which
# takes up to 41% of the limit (the pins' ANTENNAMAXAREACAR), nor the gates behind an SRAM output
# whose wire reaches the output only through a higher layer. So every SRAM input that a logic cell
# drives gets a diode just outside the macro's edge at the pin, and every gate that an SRAM output
# drives gets one beside its pin, after the last netlist repair so that no buffer comes between.
# Inputs held by a tie cell get none: the tie's own diffusion joins them on the lowest layers.
step "sram diodes"
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set pin_diodes 0
set load_diodes 0
set tied_inputs 0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc add_diode {name net x y} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
    if {[$iterm getIoType] eq "INPUT"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "global_route: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied_inputs
        continue
      }
      # Pins lie on one edge of the macro: the diode goes in the row just outside it.
      if {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]} {
        set y [$box yMax]
      } else {
        set y [expr {[$box yMin] - $diode_height}]
      }
      add_diode sram_diode_$pin_diodes $net $x $y
      incr pin_diodes
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} continue
        set box_load [$load getBBox]
        add_diode sram_load_diode_$load_diodes $net [expr {[$box_load xMin] - $diode_width / 2}] [$box_load yMin]
        incr load_diodes
      }
    }
  }
}
global_connect
puts "sram diodes: $pin_diodes at SRAM inputs, $load_diodes at gates that SRAMs drive, $tied_inputs tied inputs without"
if {$pin_diodes == 0 || $load_diodes == 0} {
  error "global_route: no SRAM diodes placed"
}

# The rows along the SRAMs' pin edges are full, so legalization moves some diodes far from their
# pins, where they protect little and add wire: one SRAM output went 2% over its load limit with
# them. A diode that lands over diode_reach um from its pin is removed, and the count is reported.
set diode_reach 40.0
file delete $out/congestion.rpt
global_route -start_incremental
detailed_placement
set removed {}
foreach inst [$block getInsts] {
  if {![string match sram_*diode_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set diode_box [$iterm getBBox]
  set best Inf
  foreach other [$net getITerms] {
    if {[[$other getInst] getMaster] eq $diode_master || [$other getIoType] ne "INPUT"} continue
    set box [$other getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$diode_box xMin] - [$diode_box xMax]) + \
      abs([$box yMin] + [$box yMax] - [$diode_box yMin] - [$diode_box yMax])) / 2.0 / [$block getDbUnitsPerMicron]}]
    set best [expr {min($best, $distance)}]
  }
  if {$best > $diode_reach} {
    lappend removed [format "%s %s %.1f" [$inst getName] [$net getName] $best]
  }
}
foreach line $removed {
  set inst [$block findInst [lindex $line 0]]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
}
set file [open $out/sram_diodes.txt w]
puts $file "diodes placed: $pin_diodes at SRAM inputs, $load_diodes at gates that SRAMs drive"
puts $file "tied SRAM inputs without a diode: $tied_inputs"
puts $file "removed, over $diode_reach um from the nearest input on the net: [llength $removed]"
foreach line $removed {
  puts $file "  $line"
}
close $file
puts "sram diodes: [llength $removed] removed over $diode_reach um from their pin, list in $out/sram_diodes.txt"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The other diodes go in after detailed routing. Repair on the global routes took 50 minutes here,
# one pass of incremental routing per round, and still left 16 nets for the detailed routes.

step "checks"
check_placement -verbose
source scripts/macro_pins.tcl
report_macro_pins $macro_slow_libs slow $out/macro_pins.txt

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
set summary [open $out/global_route.summary w]
foreach corner {slow fast} {
  foreach {name side} {setup max hold min} {
    puts $summary [format "%s_%s_wns_ns %.3f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
puts $summary [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $file
}
puts $summary "overflow $overflow"
close $summary

spare_check global_route
write_guides $out/route.guide
write_db $out/creek.odb
