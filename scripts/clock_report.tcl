source flow/settings.tcl
source flow/parasitics.tcl
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# LIMITS
# The specification's limits for the sclk tree; a tighter value can be given for a trial.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set gate_limit [expr {[info exists ::env(GATE_LIMIT)] ? $::env(GATE_LIMIT) : 1.0}]

# DESIGN
# One corner a session, so early and late arrivals are that corner's alone.
read_db $::env(INPUT)
if {$corner eq "slow"} {
  read_liberty $slow_lib
  foreach lib $macro_slow_libs {
    read_liberty $lib
  }
} else {
  read_liberty $fast_lib
  foreach lib $macro_fast_libs {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(EXTRACT)]} {
  extract_corners $out $corner
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# ARRIVALS
# Rising-edge clock arrival at a pin, late or early, in ns.
proc arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$found * 1e9}]
}

proc db_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# REGIONS
# The tree is walked from the sclk port through buffers and clock gates. A sink belongs to the gate
# above it, or to the always-on branch.
set block [ord::get_db_block]
set sinks {}
set gates {}
proc walk {net region} {
  global sinks gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend gates $inst
      regsub {^u_gate_} [lindex [split [$inst getName] .] 0] {} gated
      walk [[$inst findITerm GCLK] getNet] $gated
    } elseif {[is_buffer $inst]} {
      walk [[$inst findITerm X] getNet] $region
    } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      # Antenna diodes on the tree's wires load it but are no sinks.
      continue
    } elseif {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
      error "clock report: [$inst getName] ([[$inst getMaster] getName]) on the sclk tree is neither a buffer, a gate nor a sink"
    } else {
      set pin [db_pin $iterm]
      dict lappend sinks $region [list $pin [arrival $pin max] [arrival $pin min] [expr {[$inst isBlock] ? "macro" : "flop"}]]
    }
  }
}
walk [[$block findBTerm sclk] getNet] always_on

# PORT REGISTERS
# Registers reached from the west inputs, or driving the east outputs, through buffers alone.
proc registers_from {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [registers_from [[$inst findITerm X] getNet]]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc register_to {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    return [register_to [[$inst findITerm A] getNet]]
  }
  return [expr {[[$inst getMaster] isSequential] ? [list $inst] : {}}]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rc_sample_a|rc_sample_b|rc_servo_gate|rc_head|rc_zone)} $name]} {
    foreach inst [registers_from [$bterm getNet]] {
      dict set port_registers west [$inst getName] $inst
    }
  } elseif {[regexp {^sv_pos} $name]} {
    foreach inst [register_to [$bterm getNet]] {
      dict set port_registers east [$inst getName] $inst
    }
  }
}

# REPORT
set misses {}
set report [open $out/clock_$corner.txt w]
puts $report "sclk tree at the $corner corner, derates from the constraints, $parasitics parasitics"
puts $report ""
puts $report [format "%-10s %6s %6s %10s %10s %9s %9s" region flops macros "min (ns)" "max (ns)" "skew (ns)" "ocv (ns)"]
set all_late {}
set all_early {}
set macro_pins {}
foreach region [lsort [dict keys $sinks]] {
  set late {}
  set early {}
  set flops 0
  foreach sink [dict get $sinks $region] {
    lassign $sink pin sink_late sink_early kind
    lappend late $sink_late
    lappend early $sink_early
    if {$kind eq "macro"} {
      lappend macro_pins [list [get_full_name $pin] $region $sink_late $sink_early]
    } else {
      incr flops
    }
  }
  set all_late [concat $all_late $late]
  set all_early [concat $all_early $early]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts $report [format "%-10s %6d %6d %10.3f %10.3f %9.3f %9.3f" $region $flops [expr {[llength $late] - $flops}] \
    $low $high [expr {$high - $low}] [expr {$high - [tcl::mathfunc::min {*}$early]}]]
}
set low [tcl::mathfunc::min {*}$all_late]
set high [tcl::mathfunc::max {*}$all_late]
set skew [expr {$high - $low}]
puts $report [format "%-10s %13d %10.3f %10.3f %9.3f %9.3f" all [llength $all_late] $low $high $skew \
  [expr {$high - [tcl::mathfunc::min {*}$all_early]}]]

# The macro taps are padded short of the flops' target on purpose, so they are listed apart.
puts $report ""
puts $report [format "%-52s %-10s %10s %10s" "macro clock pin" region "late (ns)" "early (ns)"]
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry name region late early
  puts $report [format "%-52s %-10s %10.3f %10.3f" $name $region $late $early]
}
if {![llength $macro_pins]} {
  lappend misses "no macro clock pins found on the sclk tree"
}
if {$high > $insertion_limit} {
  lappend misses [format "insertion %.3f ns over %.3f ns" $high $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
}

puts $report ""
puts $report [format "%-24s %10s" "clock gate" "arrival (ns)"]
foreach gate [lsort $gates] {
  set pin [db_pin [$gate findITerm CLK]]
  set time [arrival $pin max]
  puts $report [format "%-24s %10.3f" [$gate getName] $time]
  if {$time > $gate_limit} {
    lappend misses [format "gate %s %.3f ns over %.3f ns" [$gate getName] $time $gate_limit]
  }
}

puts $report ""
puts $report [format "%-6s %9s %10s %10s %10s" ports registers "mean (ns)" "low (ns)" "high (ns)"]
foreach side {west east} {
  if {![dict exists $port_registers $side]} {
    lappend misses "no $side port registers found"
    continue
  }
  set times {}
  dict for {name inst} [dict get $port_registers $side] {
    set pin [db_pin [$inst findITerm CLK]]
    lappend times [expr {([arrival $pin max] + [arrival $pin min]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-6s %9d %10.3f %+10.3f %+10.3f" $side [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

puts $report ""
puts $report [format "limits: insertion %.3f ns, skew %.3f ns, gate arrival %.3f ns" $insertion_limit $skew_limit $gate_limit]
if {[llength $misses]} {
  foreach miss $misses {
    puts $report "MISS $miss"
  }
} else {
  puts $report "all limits met"
}
close $report

set file [open $out/clock_$corner.txt]
puts [read $file]
close $file
if {[llength $misses]} {
  error "clock report: [llength $misses] limits missed at the $corner corner"
}
