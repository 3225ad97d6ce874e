# ROUTING AGAIN ON A ROUTED DATABASE
# The router keeps part of the old wiring. In run 012 it then ran the sclk port net from the pin's
# access point on Metal2 without the via up to the Metal3 pin, so the port was cut from its net; it
# did the same with the net's non-default rule taken off. With the port net's wire dropped first,
# the net routed whole. A second antenna round in run 013, started on the first round's routes, left
# 28 trunk and rib nets with unvisited pins (DRT-0206). Every net on a block port and every net with
# a non-default rule is therefore routed afresh, with the nets whose cells changed.
proc drop_wires {nets} {
  set dropped 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

proc port_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc reroute {out nets} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "reroute: wires of [drop_wires [concat $nets [port_nets] [rule_nets]]] nets dropped"
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

# Antenna rounds run in child sessions until no antenna net is left, three at most. Each costs one
# detailed route. The result is the last round's database.
proc antenna_rounds {out input report} {
  set current $input
  for {set round 1} {$round <= 3} {incr round} {
    set count [check_antenna_file $current $report]
    if {$count == 0} break
    set next $out/antenna_round_$round.odb
    exec env INPUT=$current OUTPUT=$next REPORT=$report STAGE_DIR=$out \
      openroad -exit -no_init -threads $::env(THREADS) flow/antenna_round.tcl >@ stdout 2>@ stderr
    set current $next
  }
  return $current
}

# Antenna nets of a written database, counted in a child session.
proc check_antenna_file {db report} {
  set script [file join [file dirname $report] antenna_count.tcl]
  set file [open $script w]
  puts $file "read_db $db"
  puts $file "puts \"antenna nets: \[check_antennas -report_file $report\]\""
  close $file
  set text [exec openroad -exit -no_init $script 2>@ stderr]
  if {![regexp {antenna nets: (\d+)} $text -> count]} {
    error "antenna: no count in the check of $db"
  }
  puts "antenna nets in [file tail $db]: $count"
  return $count
}

# Signal nets named in the router's violation report, supplies left out.
proc violating_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

proc violation_count {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# A router violation that the routing rounds leave behind is mended in child sessions, two at most,
# each of which drops the wires of the signal nets concerned and routes them afresh. The result is
# the last session's database, or the input if nothing was left.
proc mend_rounds {out input} {
  set current $input
  for {set round 1} {$round <= 2} {incr round} {
    set count [violation_count $out/route_drc.rpt]
    if {$count == 0} break
    set names [violating_nets $out/route_drc.rpt]
    puts "mend round $round: $count router violations on [llength $names] signal nets: [lrange $names 0 9]"
    if {![llength $names]} break
    set list_file $out/mend_nets_$round.txt
    set file [open $list_file w]
    puts $file [join $names \n]
    close $file
    file copy -force $out/route_drc.rpt $out/route_drc_before_mend_$round.rpt
    set next $out/mend_round_$round.odb
    exec env INPUT=$current OUTPUT=$next NETS=$list_file STAGE_DIR=$out \
      openroad -exit -no_init -threads $::env(THREADS) flow/mend_round.tcl >@ stdout 2>@ stderr
    set current $next
  }
  return $current
}
