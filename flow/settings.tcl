# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_lefs {}
set macro_slow_libs {}
set macro_fast_libs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend macro_slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend macro_fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Same list as the platform's: the clock gates come only from the RTL wrapper.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set pass_buffer_cell {sg13g2_buf_1 A X}
set site CoreSite

# SYNTHESIS
# The platform's area script maps for delay and beats its speed script by over a nanosecond here.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver sg13g2_buf_4
set abc_load 6.0
set sclk_period_ps 8510

set units {
  u_rc_input u_wedge_seq u_gate_fe_a u_gate_fe_b u_gate_be u_gate_cap u_srst_sync u_rrst_sync
  u_align_buffer u_nco u_correlator_a u_correlator_b u_table_store u_tid_viterbi u_cordic
  u_position_calc u_capture_store u_ring_node
}

# FLOORPLAN
# Outline fixed at RTL freeze from 52% utilization at 1.6:1 (see the plan's Utilization and outline).
set core_width 2015.04
set core_height 1262.52
set core_margin 10.0
set scan_area_estimate 1.12

# Tracks on the cell grid: 0.48 um across, 0.42 um up, on every signal layer.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_routing_layer Metal2
set max_routing_layer Metal5

set pair_channel 80.0
# The north-west pair stands off the west edge, so its channel opens at both ends, and the gap
# between the table pairs is wide enough for the channels' nets to reach the logic below.
set table_west_gap 80.0
set north_pair_gap 180.0
set capture_x 900.0
set macro_halo 10.0
set channel_density 50
set gap_density 20

# Macro roles, matched by master and instance name.
set macro_roles {
  align_table   RM_IHPSG13_2P_512x32_c2_bm_bist *align*
  nco_table     RM_IHPSG13_2P_512x32_c2_bm_bist *nco*
  slope_table   RM_IHPSG13_2P_512x32_c2_bm_bist *slope*
  offset_table  RM_IHPSG13_2P_512x32_c2_bm_bist *offset*
  align_buffer  RM_IHPSG13_2P_256x32_c2_bm_bist *
  capture_a     RM_IHPSG13_1P_256x64_c2_bm_bist *capture_a*
  capture_b     RM_IHPSG13_1P_256x64_c2_bm_bist *capture_b*
}

set pin_pitch 4.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set ring_pin_pitch 8.0

# Guides: the radius around the sclk pin, the NCO's band between the front ends, the capture logic's
# band over its macros, and the output registers' reach to the east pins.
set gate_radius 150.0
set nco_band 60.0
set capture_band 150.0
set output_reach 400.0
# sclk sinks stay within 2,000 um of the sclk pin, and the keep-out stops 10 um short. The trunk's
# farthest taps then arrive at 2.16 ns before padding, under the 2.45 ns tap target.
set sclk_reach 1990.0
set sclk_reach_limit 2000.0
set east_keep 340.0

# POWER GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 15.0
set top_width 2.2
set top_pitch 75.6
set top_offset 13.6

# PLACEMENT
set place_density 0.60
set place_layer_adjustment 0.3
# Macro pin nets up to this size pull their cells into the pin channel; larger ones are ties and buses.
# Only sclk ports count, since the tables' port A runs on rclk with 40 ns to spare.
set pin_guide_fanout 8
set pin_guide_pins {
  RM_IHPSG13_2P_512x32_c2_bm_bist B_*
  RM_IHPSG13_2P_256x32_c2_bm_bist *
  RM_IHPSG13_1P_256x64_c2_bm_bist *
}

# GLOBAL ROUTE
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Wire capacitance per layer in the global-route estimates, in fF/um at slow, fitted to run 019's slow
# extraction on its global routes (see the plan's Parasitic estimate section). The kit's layer RC gives
# Metal5 about half of it. The fast corner takes 0.88/1.12 of these, as the extraction corners do.
# Placement keeps the kit's wire RC.
set estimate_layer_cap {Metal2 0.173 Metal3 0.163 Metal4 0.142 Metal5 0.161}
set estimate_corner_scale {slow 1.0 fast 0.786}
set estimate_margin 25

# Targets of the clock plan, used as ideal latencies until the tree is built.
set sclk_latency_estimate 2.45
set gate_latency_estimate 0.4
set rclk_latency_estimate 1.0

# SCAN
set scan_chains_sclk 8
set scan_chains_rclk 1

# SHARED STEPS
# Without corners the session holds the slow corner alone.
proc estimate_rc {{corners {}}} {
  global platform_dir estimate_layer_cap estimate_corner_scale
  source $platform_dir/setRC.tcl
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  foreach {layer capacitance} $estimate_layer_cap {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) " $text -> resistance($layer)]} {
      error "estimate_rc: no $layer resistance in $platform_dir/setRC.tcl"
    }
  }
  foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
    set option [expr {[llength $corners] ? [list -corner $corner] : {}}]
    set scale [dict get $estimate_corner_scale $corner]
    foreach {layer capacitance} $estimate_layer_cap {
      set_layer_rc -layer $layer -resistance $resistance($layer) -capacitance [expr {$capacitance * $scale * 1e-3}] {*}$option
    }
  }
}
proc read_views {} {
  global slow_lib macro_slow_libs
  read_liberty $slow_lib
  foreach lib $macro_slow_libs {
    read_liberty $lib
  }
}

# A constraint that names a missing object stops the flow instead of warning.
proc read_constraints {mode} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    error "constraints: STA-$id $message"
  }
  set failed [catch {read_sdc constraints/$mode.sdc} result options]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    return -options $options $result
  }
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  set problems {}
  set section ""
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      set section $line
      continue
    }
    lappend problems "$section [string trim $line]"
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    error "constraints: check_setup found [llength $problems] problems, see $report"
  }
}

# Until the tree is built, every sink is taken at the planned insertion and the clock gates at their
# place near the root. Source latency keeps the port budgets counting from the register clock. A pin
# latency also holds for the pin's fanout, so the gate outputs are set back to the full insertion.
proc estimate_clock_latency {} {
  global sclk_latency_estimate gate_latency_estimate rclk_latency_estimate
  set_clock_latency -source $sclk_latency_estimate [get_clocks sclk]
  set_clock_latency -source $rclk_latency_estimate [get_clocks rclk]
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  set_clock_latency [expr {$gate_latency_estimate - $sclk_latency_estimate}] [get_pins -of_objects $gates -filter "name == CLK"]
  set_clock_latency 0.0 [get_pins -of_objects $gates -filter "name == GCLK"]
}
