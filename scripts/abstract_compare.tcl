source flow/settings.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$views/check/abstract_compare_$corner.txt"}]
set work [file rootname $report]
set session [expr {[info exists ::env(COMPARE_SESSION)] ? $::env(COMPARE_SESSION) : "driver"}]
set limit 0.050
set self_test_port {sv_pos[0]}
set self_test_shift 0.100

# CORNER LIBRARIES
# Each session loads one corner alone. With several loaded, a clock's latency mixes them, and the fast
# timing takes the slow clock arrivals.
set corner_libs(slow) [concat $slow_lib $macro_slow_libs]
set corner_libs(fast) [concat $fast_lib $macro_fast_libs]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
if {![info exists corner_libs($corner)]} {
  error "abstract compare: unknown corner $corner"
}
set other_corner [dict get {slow fast typ slow fast slow} $corner]

# PORT SLACKS
# Inputs count the paths from the port, outputs the paths to it. A port without a path has no entry.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set result {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    dict set result $name direction $direction
    foreach {check side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths $key $port -path_delay $side] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {[llength $worst]} {
        dict set result $name $check $worst
      }
    }
  }
  return [list $clock_ports $result]
}

proc write_data {file data} {
  set channel [open $file w]
  puts $channel [list {*}$data complete 1]
  close $channel
}

proc read_data {file} {
  set channel [open $file]
  set data [read $channel]
  close $channel
  if {[catch {dict get $data complete}]} {
    error "$file is incomplete"
  }
  return $data
}

switch $session {
  flat {
    # FLAT DESIGN
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
    read_verilog $views/creek.v
    link_design creek
    read_spef $views/creek_$corner.spef

    # The port budgets name a register inside the block as their reference. Its clock arrival is
    # recorded here, so that the abstract session can start its budgets at the same time.
    set ::references {}
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::${command}_flat
      proc ::$command {args} [string map [list @ $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
          if {"-clock_fall" in $args} {
            error "abstract compare: @ with a reference pin on a falling clock edge"
          }
          set clock [get_name [get_clocks [lindex $args [lsearch -exact $args -clock]+1]]]
          dict set ::references $clock [lindex $args $at+1] 1
        }
        uplevel 1 [list ::@_flat {*}$args]
      }]
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::${command}_flat ::$command
    }

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set latency {}
    dict for {clock pins} $::references {
      if {[dict size $pins] != 1} {
        error "abstract compare: clock $clock has [dict size $pins] reference pins, one expected"
      }
      set pin [lindex [dict keys $pins] 0]
      dict set latency $clock [list pin [get_full_name $pin] \
        max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
    }
    lassign [port_slacks] clock_ports slacks

    # WRAPPER
    # One port for each port of the block, buses as vectors, each joined to the pin of that name.
    set buses {}
    set bits {}
    set singles {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus $direction
        dict lappend bits $bus $bit
      } else {
        dict set singles $name $direction
      }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $singles {
      lappend declarations "  $direction $name;"
      lappend connections ".$name\($name\)"
    }
    dict for {bus direction} $buses {
      set indices [lsort -integer [dict get $bits $bus]]
      if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
        error "abstract compare: bus $bus has gaps"
      }
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
      lappend connections ".$bus\($bus\)"
    }
    set channel [open $work/creek_top.v w]
    puts $channel "module creek_top ([join [concat [dict keys $singles] [dict keys $buses]] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  creek u_creek ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    write_data $work/flat.dat [list latency $latency clock_ports $clock_ports slacks $slacks]
  }

  abstract {
    # ABSTRACT
    set flat [read_data $work/flat.dat]
    read_lef $tech_lef
    read_lef $views/creek.lef
    set model $views/creek_[expr {[info exists ::env(COMPARE_MODEL)] ? $::env(COMPARE_MODEL) : $corner}].lib
    read_liberty [lindex $corner_libs($corner) 0]
    read_liberty $model
    read_verilog $work/creek_top.v
    link_design creek_top

    # The model's signal pins must be exactly the ports of the netlist.
    set supplies {}
    foreach mterm [[[ord::get_db] findMaster creek] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      }
    }
    set channel [open $model]
    set model_pins [lsort [regexp -all -inline {pin\("[^"]+"\)} [read $channel]]]
    close $channel
    set model_pins [lsort [lmap pin $model_pins {
      set pin [string range $pin 5 end-2]
      if {$pin in $supplies} continue
      set pin
    }]]
    set netlist_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    if {$model_pins ne $netlist_ports} {
      set missing [lmap pin $netlist_ports {if {$pin in $model_pins} continue; set pin}]
      set extra [lmap pin $model_pins {if {$pin in $netlist_ports} continue; set pin}]
      error "abstract compare: model pins differ from the netlist ports (missing: $missing, extra: $extra)"
    }

    # PORT CONSTRAINTS
    # Commands that name objects inside the block are left out. The budgets start at the reference
    # register's clock arrival measured in the flat session, late for max and early for min, since
    # that register is inside the model.
    set ::latency [dict get $flat latency]
    set ::shift_port [expr {[info exists ::env(COMPARE_SHIFT)] ? $self_test_port : ""}]
    set ::shift $self_test_shift
    set channel [open constraints/func.sdc]
    set text [read $channel]
    close $channel
    set kept {}
    set left_out {}
    set command {}
    foreach line [split $text \n] {
      append command $line \n
      if {![info complete $command]} continue
      set trimmed [string trim $command]
      set command {}
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
      if {[regexp {^source } $trimmed] || [regexp {get_pins|get_cells|get_nets|all_registers|-hierarchical} $trimmed]} {
        lappend left_out $trimmed
      } else {
        lappend kept $trimmed
      }
    }
    set channel [open $work/creek_top_func.sdc w]
    puts $channel [join $kept \n]
    close $channel

    proc ::at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc port_delay {command arguments} {
      set clock ""
      set sides {}
      set value ""
      set options {}
      set words [lrange $arguments 0 end-1]
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
          set clock [get_name [get_clocks [lindex $words [incr index]]]]
        } elseif {$word in {-max -min}} {
          lappend sides [string range $word 1 end]
        } elseif {$word in {-reference_pin -clock_fall}} {
          error "abstract compare: $command $word is not handled"
        } elseif {[string is double -strict $word]} {
          set value $word
        } else {
          lappend options $word
        }
      }
      set ports [lindex $arguments end]
      if {![llength $sides]} {
        set sides {max min}
      }
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      foreach side $sides {
        set offset [expr {[dict exists $::latency $clock] ? [dict get $::latency $clock $side] : 0.0}]
        set delay [expr {$value + $sign * $offset}]
        ::${command}_port {*}$options -clock $clock -$side $delay $ports
        foreach port $ports {
          if {[get_full_name $port] eq $::shift_port} {
            ::${command}_port {*}$options -clock $clock -$side [expr {$delay + $::shift}] $port
          }
        }
      }
    }
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::${command}_port
      proc ::$command {args} "port_delay $command \$args"
    }
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
      error "constraints: STA-$id $message"
    }
    set ::clock_tree_built 1
    read_sdc $work/creek_top_func.sdc
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn

    lassign [port_slacks] clock_ports slacks
    write_data $::env(COMPARE_OUTPUT) [list left_out $left_out clock_ports $clock_ports slacks $slacks]
  }

  driver {
    file mkdir $work
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
    set script [file normalize [info script]]

    # Runs one session in an openroad of its own and returns its data, or the reason it has none.
    proc run_session {name output environment} {
      global work threads script
      set ::env(COMPARE_SESSION) [lindex [split $name _] 0]
      set ::env(COMPARE_OUTPUT) $output
      foreach {key value} $environment {
        set ::env($key) $value
      }
      file delete -force $output
      set failed [catch {exec openroad -exit -no_init -threads $threads $script >& $work/$name.log}]
      foreach key [concat COMPARE_SESSION COMPARE_OUTPUT [dict keys $environment]] {
        unset ::env($key)
      }
      if {$failed || [catch {read_data $output} data]} {
        set errors [lsearch -all -inline -regexp [split [exec tail -n 40 $work/$name.log] \n] {^\[ERROR|^Error|error}]
        return [list {} "$name session failed ([join $errors {; }]), see $work/$name.log"]
      }
      return [list $data {}]
    }

    # Compares two sessions' port slacks and returns the table rows, the failures and the largest
    # difference.
    proc compare {flat abstract} {
      global limit
      set rows {}
      set failures {}
      set unconstrained {}
      set largest {0.0 {} {}}
      set flat_slacks [dict get $flat slacks]
      set abstract_slacks [dict get $abstract slacks]
      foreach port [lsort -dictionary [dict keys $flat_slacks]] {
        if {![dict exists $abstract_slacks $port]} {
          lappend failures "$port: not timed in the abstract session"
          continue
        }
        set row [list $port]
        foreach check {setup hold} {
          set in_flat [dict exists $flat_slacks $port $check]
          set in_abstract [dict exists $abstract_slacks $port $check]
          if {!$in_flat && !$in_abstract} {
            lappend unconstrained "$port $check"
            lappend row {} {} {}
            continue
          }
          if {!$in_flat || !$in_abstract} {
            lappend failures "$port: $check has no path in the [expr {$in_flat ? "abstract" : "flat"}] session"
            lappend row [expr {$in_flat ? [lindex [dict get $flat_slacks $port $check] 0] : ""}] \
              [expr {$in_abstract ? [lindex [dict get $abstract_slacks $port $check] 0] : ""}] {}
            continue
          }
          set flat_slack [lindex [dict get $flat_slacks $port $check] 0]
          set abstract_slack [lindex [dict get $abstract_slacks $port $check] 0]
          set difference [expr {$abstract_slack - $flat_slack}]
          lappend row $flat_slack $abstract_slack $difference
          if {abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference $port $check]
          }
          if {abs($difference) > $limit} {
            lappend failures [format "%s: %s slack %.3f ns flat, %.3f ns abstract, difference %+.3f ns" \
              $port $check $flat_slack $abstract_slack $difference]
          }
        }
        lappend rows $row
      }
      foreach port [dict keys $abstract_slacks] {
        if {![dict exists $flat_slacks $port]} {
          lappend failures "$port: not timed in the flat session"
        }
      }
      return [list $rows $failures $unconstrained $largest]
    }

    proc number {value {signed 0}} {
      if {$value eq ""} {
        return -
      }
      return [format [expr {$signed ? "%+.3f" : "%.3f"}] $value]
    }

    # Worst slack of a group in each session and the difference of largest size among its ports.
    proc group_row {name rows} {
      set result [list $name [llength $rows]]
      foreach offset {1 4} {
        set worst_flat {}
        set worst_abstract {}
        set largest {}
        foreach row $rows {
          lassign [lrange $row $offset [expr {$offset + 2}]] flat_slack abstract_slack difference
          if {$flat_slack ne "" && ($worst_flat eq "" || $flat_slack < $worst_flat)} {
            set worst_flat $flat_slack
          }
          if {$abstract_slack ne "" && ($worst_abstract eq "" || $abstract_slack < $worst_abstract)} {
            set worst_abstract $abstract_slack
          }
          if {$difference ne "" && ($largest eq "" || abs($difference) > abs($largest))} {
            set largest $difference
          }
        }
        lappend result [number $worst_flat] [number $worst_abstract] [number $largest 1]
      }
      return $result
    }

    set lines {}
    set format "%-20s %5s %10s %10s %8s %10s %10s %8s"
    set header [format $format bus ports "setup flat" abstract diff "hold flat" abstract diff]

    # FLAT AND ABSTRACT
    lassign [run_session flat $work/flat.dat {}] flat flat_error
    set abstract {}
    set abstract_error {}
    if {$flat_error eq ""} {
      lassign [run_session abstract $work/abstract.dat {}] abstract abstract_error
    }
    set failures [lsearch -all -inline -not -exact [list $flat_error $abstract_error] {}]
    set largest {0.0 {} {}}
    if {![llength $failures]} {
      lassign [compare $flat $abstract] rows port_failures unconstrained largest
      lappend failures {*}$port_failures

      lappend lines "Slack in ns at the $corner corner, func mode. Flat: creek.v, creek_$corner.spef, the $corner"
      lappend lines "libraries and the func constraints. Abstract: creek_$corner.lib in the wrapper creek_top with"
      lappend lines "the port constraints."
      lappend lines "A diff is abstract minus flat, and for a bus the one of largest size among its ports."
      lappend lines ""
      dict for {clock fields} [dict get $flat latency] {
        lappend lines [format "Budgets of %s start at %s: %.3f ns late, %.3f ns early." \
          $clock [dict get $fields pin] [dict get $fields max] [dict get $fields min]]
      }
      foreach command [dict get $abstract left_out] {
        lappend lines "Left out of the abstract constraints: $command"
      }
      lappend lines ""
      set groups {}
      foreach row $rows {
        regsub {\[\d+\]$} [lindex $row 0] {} group
        dict lappend groups $group $row
      }
      lappend lines $header
      dict for {group group_rows} $groups {
        lappend lines [format $format {*}[group_row $group $group_rows]]
      }
      lappend lines ""
      lappend lines [format $format port "" "setup flat" abstract diff "hold flat" abstract diff]
      foreach row $rows {
        lassign $row port setup_flat setup_abstract setup_difference hold_flat hold_abstract hold_difference
        lappend lines [format $format $port "" [number $setup_flat] [number $setup_abstract] \
          [number $setup_difference 1] [number $hold_flat] [number $hold_abstract] [number $hold_difference 1]]
      }
      lappend lines ""
      lappend lines "Without a path in either session: [join $unconstrained {, }]"
      if {[lindex $largest 1] ne ""} {
        lappend lines [format "Largest difference: %1\$+.3f ns, %3\$s at %2\$s" {*}$largest]
      }
    }

    # SELF-TEST
    # The abstract session is run again with one output budget 100 ps longer. A new failure on that
    # port must follow.
    set self_test {}
    if {$flat_error eq ""} {
      lassign [run_session abstract_self_test $work/self_test.dat {COMPARE_SHIFT 1}] shifted shifted_error
      if {$shifted_error ne ""} {
        lappend failures "self-test: $shifted_error"
      } else {
        set caught {}
        foreach failure [lindex [compare $flat $shifted] 1] {
          if {[string first "$self_test_port: " $failure] == 0 && $failure ni $failures} {
            lappend caught $failure
          }
        }
        if {[llength $caught]} {
          lappend self_test "Self-test, output delay of $self_test_port 100 ps longer in the abstract session, fails as it must:"
          foreach failure $caught {
            lappend self_test "  FAIL $failure"
          }
        } else {
          lappend failures "self-test: a 100 ps longer output delay on $self_test_port was not caught"
        }
      }

      # The abstract session is run once more with another corner's model in place of its own. Ports
      # over the limit must follow, or the check could not tell the corners apart.
      lassign [run_session abstract_other_corner $work/other_corner.dat [list COMPARE_MODEL $other_corner]] \
        other other_error
      if {$other_error ne ""} {
        lappend failures "self-test: $other_error"
      } else {
        lassign [compare $flat $other] - caught - other_largest
        set caught [lmap failure $caught {if {$failure in $failures} continue; set failure}]
        if {[llength $caught]} {
          lappend self_test [format "Self-test, creek_%s.lib in place of creek_%s.lib, fails as it must: %d problems,\
largest difference %+.3f ns (%s at %s):" $other_corner $corner [llength $caught] [lindex $other_largest 0] \
            [lindex $other_largest 2] [lindex $other_largest 1]]
          foreach failure [lrange $caught 0 2] {
            lappend self_test "  FAIL $failure"
          }
        } else {
          lappend failures "self-test: creek_$other_corner.lib in place of creek_$corner.lib was not caught"
        }
      }
    }

    lappend lines ""
    foreach failure $failures {
      lappend lines "FAIL $failure"
    }
    lappend lines {*}$self_test
    if {[llength $failures]} {
      lappend lines "abstract compare: FAIL, [llength $failures] problems, limit [number $limit] ns"
    } else {
      lappend lines [format "abstract compare: PASS, largest difference %1\$+.3f ns (%3\$s at %2\$s), limit %4\$.3f ns" {*}$largest $limit]
    }
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {[llength $failures]} {
      exit 1
    }
  }

  default {
    error "abstract compare: unknown session $session"
  }
}
