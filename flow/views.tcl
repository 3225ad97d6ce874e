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

    # write_timing_model counts the SDC's input driver into every arc, the clock ports' tree paths
    # included, so the driver is left out while the constraints are read. The user of the model sets
    # its own.
    rename ::set_driving_cell ::set_driving_cell_kept
    proc ::set_driving_cell {args} {
      puts "timing model: set_driving_cell left out on [llength [lindex $args end]] ports"
    }
    set ::clock_tree_built 1
    read_constraints func
    rename ::set_driving_cell {}
    rename ::set_driving_cell_kept ::set_driving_cell

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name creek_$corner -cell_name creek $out/creek_$corner.lib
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
