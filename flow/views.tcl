source flow/settings.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)

# CORNERS
set corners {slow typ fast}
set corner_libs(slow) [concat $slow_lib $macro_slow_libs]
set corner_libs(fast) [concat $fast_lib $macro_fast_libs]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

switch $view {
  abstract {
    # ABSTRACT
    # Every layer that the block uses is blocked whole, so the top crosses the block only on TopMetal2
    # and joins the TopMetal1 supply pins from there.
    write_abstract_lef -bloat_occupied_layers $out/creek.lef
  }

  netlist {
    # NETLIST
    # Fill and decap cells carry no logic, so the netlist without supplies leaves them out.
    set spacers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend spacers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $spacers $out/creek.v
  }

  parasitics {
    # EXTRACTION
    # The flow's own extraction gives the slow and fast files, and its nominal file is the typical one.
    # It reads the files back, so both corners' Liberty is loaded.
    source flow/parasitics.tcl
    foreach corner {nominal slow typ fast} {
      file delete -force $out/creek_$corner.spef
    }
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
      }
    }
    extract_corners $out
    file rename $out/creek_nominal.spef $out/creek_typ.spef
  }

  model {
    # TIMING MODEL
    # One corner a session: with several loaded, the model takes the slow clock-to-output at the fast
    # corner too.
    set corner $::env(CORNER)
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
    read_spef $out/creek_$corner.spef

    # BUDGETS AND BOUNDS
    # The port budgets' clocks and reference registers, and the bounds that ignore clock latency, are
    # recorded as the constraints are read.
    set ::budget_clocks {}
    set ::references {}
    set ::bounds {}
    proc record_constraint {command arguments} {
      set options {}
      set words {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin -from -to -through -rise_from -fall_from -rise_to -fall_to}} {
          dict set options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
          dict set options $word 1
        } else {
          lappend words $word
        }
      }
      if {$command eq "set_max_delay"} {
        if {![dict exists $options -ignore_clock_latency]} return
        foreach option [dict keys $options] {
          if {$option ni {-from -to -ignore_clock_latency}} {
            error "timing model: set_max_delay $option is not handled"
          }
        }
        set to [expr {[dict exists $options -to] ? [lmap clock [dict get $options -to] {get_name $clock}] : "*"}]
        foreach from [dict get $options -from] {
          lappend ::bounds [list [sta::object_type $from] [get_name $from] $to [lindex $words 0]]
        }
        return
      }
      set clock [get_name [get_clocks [dict get $options -clock]]]
      foreach port [lindex $words end] {
        dict set ::budget_clocks [get_full_name $port] $clock
      }
      if {[dict exists $options -reference_pin]} {
        dict set ::references $clock [dict get $options -reference_pin]
      }
    }
    foreach command {set_input_delay set_output_delay set_max_delay} {
      rename ::$command ::${command}_model
      proc ::$command {args} [string map [list @ $command] {
        record_constraint @ $args
        uplevel 1 [linsert $args 0 ::@_model]
      }]
    }

    # write_timing_model takes the outputs' external load away, but the reduced parasitics keep it,
    # so the clock-to-output tables counted it twice. The loads are left out here, and the tables
    # start from the block's own wire, which is the outputs' pin capacitance.
    rename ::set_load ::set_load_model
    proc ::set_load {args} {
      puts "timing model: set_load left out on [llength [lindex $args end]] ports"
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach command {set_input_delay set_output_delay set_max_delay set_load} {
      rename ::$command {}
      rename ::${command}_model ::$command
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # ARC CORRECTIONS
    # write_timing_model leaves the derates out. Each setup and hold arc is moved by the change in its
    # worst slack when they are taken away, with the budgets' reference registers held where the
    # derated timing puts them. Clock-to-output arcs stay underated, since the SoC derates them as cell
    # delays. The SDC's drivers stay in, so that clock and input slews are as in the flat timing, and
    # their own delays are taken out of the arcs, since the SoC's drivers add them again.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
      }
    }

    # Worst slack of each input arc with its path's arrivals at the port and at the first pin inside.
    proc input_arcs {clock_ports} {
      set arcs {}
      foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in [dict values $clock_ports]} continue
        foreach {check side} {setup max hold min} {
          foreach transition {rise fall} {
            foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1] {
              # Ends without a clock have no arc in the model.
              if {[get_property $path endpoint_clock] eq "NULL"} continue
              set key [list $name [get_name [get_property $path endpoint_clock]] $check $transition]
              set slack [get_property $path slack]
              if {[dict exists $arcs $key] && [lindex [dict get $arcs $key] 0] <= $slack} continue
              set points [get_property $path points]
              dict set arcs $key [list $slack [get_property [lindex $points 0] arrival] \
                [get_property [lindex $points 1] arrival]]
            }
          }
        }
      }
      return $arcs
    }

    # Clock arrivals at each clock port's first pins and at the budgets' reference registers. The first
    # pins' arrivals count from their own clock edge, since a fall arrives half a period after the rise.
    proc clock_arrivals {clock_ports} {
      set arrivals {}
      dict for {clock port} $clock_ports {
        set loads {}
        foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
        foreach side {max min} {
          foreach transition {rise fall} {
            set edge [sta::time_sta_ui [[sta::find_clock $clock] time $transition]]
            dict set arrivals port $clock $side $transition \
              [expr {[tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_${side}_$transition}]] - $edge}]
          }
        }
      }
      dict for {clock pin} $::references {
        foreach side {max min} {
          dict set arrivals reference $clock $side [get_property $pin arrival_${side}_rise]
        }
      }
      return $arrivals
    }

    # The bound that ignores clock latency on a port's paths between two clocks, if any.
    proc latency_bound {port launch capture} {
      foreach bound $::bounds {
        lassign $bound kind from to value
        if {($kind eq "Port" && $from eq $port || $kind eq "Clock" && $from eq $launch)
            && ($to eq "*" || $capture in $to)} {
          return $value
        }
      }
      return ""
    }

    set derated [input_arcs $clock_ports]
    set derated_clocks [clock_arrivals $clock_ports]
    unset_timing_derate
    set underated [input_arcs $clock_ports]
    set underated_clocks [clock_arrivals $clock_ports]
    if {[lsort [dict keys $derated]] ne [lsort [dict keys $underated]]} {
      error "timing model: the derates change which input arcs have paths"
    }
    dict for {clock pin} $::references {
      puts [format "timing model: %s budgets start at %s, %.3f ns late and %.3f ns early, derated" $clock \
        [get_full_name $pin] [dict get $derated_clocks reference $clock max] [dict get $derated_clocks reference $clock min]]
    }
    dict for {clock port} $clock_ports {
      puts [format "timing model: %s reaches its first pins at %.3f ns, underated" $port \
        [dict get $underated_clocks port $clock max rise]]
    }

    # INPUT ARCS
    set rows [list "port,clock,arc,transition,operation,value_ns"]
    dict for {key fields} $derated {
      lassign $key port clock check transition
      lassign $fields slack first inside
      set port_delay [expr {$inside - $first}]
      set underated_slack [lindex [dict get $underated $key] 0]
      set budget_clock [dict get $::budget_clocks $port]
      if {[dict exists $derated_clocks reference $budget_clock]} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set moved [expr {[dict get $underated_clocks reference $budget_clock $side] \
          - [dict get $derated_clocks reference $budget_clock $side]}]
        set underated_slack [expr {$underated_slack + ($check eq "setup" ? $moved : -$moved)}]
      }
      set bound [latency_bound $port $budget_clock $clock]
      if {$check eq "setup" && $bound ne ""} {
        # The bound counts from the port to the pin, so the arc is the derated path and setup alone.
        lappend rows [format "%s,%s,setup,%s,set,%.5f" $port [dict get $clock_ports $clock] $transition \
          [expr {$bound - $inside - $slack}]]
        continue
      }
      if {$check eq "setup"} {
        set clock_delay [dict get $derated_clocks port $clock min rise]
        set shift [expr {$underated_slack - $slack + $clock_delay - $port_delay}]
      } else {
        set clock_delay [dict get $derated_clocks port $clock max rise]
        set shift [expr {$underated_slack - $slack - $clock_delay + $port_delay}]
      }
      lappend rows [format "%s,%s,%s,%s,shift,%.5f" $port [dict get $clock_ports $clock] $check $transition $shift]
    }

    # OUTPUT ARCS AND CLOCK TREE PATHS
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set launches {}
      foreach path [find_timing_paths -to $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1000] {
        set clock [get_name [get_property $path startpoint_clock]]
        if {[latency_bound $name $clock [dict get $::budget_clocks $name]] ne ""} {
          error "timing model: $name is under a bound that ignores clock latency, which its arc can't follow"
        }
        dict set launches $clock 1
      }
      foreach clock [dict keys $launches] {
        foreach transition {rise fall} {
          lappend rows [format "%s,%s,clock_to_output,%s,shift,%.5f" $name [dict get $clock_ports $clock] \
            $transition [expr {-[dict get $underated_clocks port $clock max rise]}]]
        }
      }
    }
    dict for {clock port} $clock_ports {
      foreach transition {rise fall} {
        lappend rows [format "%s,,clock_tree_path,%s,shift,%.5f" $port $transition \
          [expr {-[dict get $underated_clocks port $clock max $transition]}]]
      }
    }
    set channel [open $out/creek_$corner.arcs.csv w]
    puts $channel [join $rows \n]
    close $channel

    # MODEL
    write_timing_model -library_name creek_$corner -cell_name creek $out/creek_$corner.model.lib
    exec python3 scripts/model_arcs.py $out/creek_$corner.arcs.csv $out/creek_$corner.model.lib \
      $out/creek_$corner.lib >@ stdout 2>@ stderr
    file delete $out/creek_$corner.model.lib
  }

  constraints {
    # CONSTRAINTS
    # All corners are loaded, so the register that each port budget refers to lies nearest the mean
    # clock arrival at every corner.
    set mode $::env(MODE)
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
      }
      read_spef -corner $corner $out/creek_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc -no_timestamp -digits 4 $out/creek_$mode.sdc.body

    set body [open $out/creek_$mode.sdc.body]
    set file [open $out/creek_$mode.sdc w]
    puts $file "# Constraints of creek in mode $mode, written by flow/views.tcl from constraints/$mode.sdc"
    puts $file "# on the final database, with the clocks propagated."
    puts -nonewline $file [read $body]
    close $file
    close $body
    file delete $out/creek_$mode.sdc.body
  }

  default {
    error "views: unknown view $view"
  }
}
