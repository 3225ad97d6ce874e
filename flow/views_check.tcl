source flow/settings.tcl
set views $::env(VIEWS)
set check $::env(CHECK)
set report $::env(REPORT)

set corner_libs(slow) [concat $slow_lib $macro_slow_libs]
set corner_libs(fast) [concat $fast_lib $macro_fast_libs]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

set problems {}
set findings {}

# Runs a command and counts the warnings that it prints as problems.
proc quietly {label command} {
  global problems
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} result]
  set printed [utl::teeStringEnd]
  if {$failed} {
    lappend problems "$label: $result"
  }
  foreach line [split $printed \n] {
    if {[regexp {^\[WARNING|^Warning|^\[ERROR|^Error} $line]} {
      lappend problems "$label: $line"
    }
  }
}

proc read_netlist {corner} {
  global tech_lef cell_lef macro_lefs corner_libs views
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
}

switch $check {
  abstract {
    # ABSTRACT LEF
    read_lef $tech_lef
    quietly "creek.lef" {read_lef $views/creek.lef}
    set master [[ord::get_db] findMaster creek]
    if {$master eq "NULL"} {
      error "views check: creek.lef holds no macro creek"
    }
    if {[$master getType] ne "BLOCK"} {
      lappend problems "creek.lef: class [$master getType] instead of BLOCK"
    }
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set signal_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        if {$layers ne "TopMetal1"} {
          lappend problems "creek.lef: supply pin [$mterm getName] on $layers"
        }
      } else {
        lappend signal_pins [$mterm getName]
        if {[llength $layers] != 1 || $layers ni [list $pin_layer_horizontal $pin_layer_vertical]} {
          lappend problems "creek.lef: pin [$mterm getName] on $layers"
        }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {$layer ni $blocked} {
        lappend problems "creek.lef: no obstruction on $layer"
      }
    }
    set signal_pins [lsort $signal_pins]
    lappend findings "creek.lef: [llength $signal_pins] signal pins, supplies [lsort $supplies] on TopMetal1,\
obstructions on [join $blocked {, }], [expr {[$master getWidth] / $dbu}] x [expr {[$master getHeight] / $dbu}] um"

    # TIMING MODELS
    # Each model must have exactly the abstract's signal pins. The supply ports appear as plain pins.
    foreach corner {slow typ fast} {
      quietly "creek_$corner.lib" {read_liberty $views/creek_$corner.lib}
      set cell [get_lib_cells creek_$corner/creek]
      set ports {}
      set ports_iterator [$cell liberty_port_iterator]
      while {[$ports_iterator has_next]} {
        set port [$ports_iterator next]
        if {[$port is_bus]} {
          set bits [$port member_iterator]
          while {[$bits has_next]} {
            lappend ports [get_name [$bits next]]
          }
          $bits finish
        } elseif {[get_name $port] ni $supplies} {
          lappend ports [get_name $port]
        }
      }
      $ports_iterator finish
      set ports [lsort $ports]
      if {$ports ne $signal_pins} {
        set missing {}
        foreach pin $signal_pins {
          if {$pin ni $ports} { lappend missing $pin }
        }
        set extra {}
        foreach port $ports {
          if {$port ni $signal_pins} { lappend extra $port }
        }
        lappend problems "creek_$corner.lib: pins differ from creek.lef, missing [join $missing], extra [join $extra]"
      }
      set arcs [llength [$cell timing_arc_sets]]
      if {!$arcs} {
        lappend problems "creek_$corner.lib: no timing arcs"
      }
      lappend findings "creek_$corner.lib: [llength $ports] signal pins, $arcs timing arc sets"
    }
  }

  parasitics {
    # PARASITICS
    set corner $::env(CORNER)
    # The reader does not return from an empty file.
    if {![file size $views/creek_$corner.spef]} {
      error "views check: creek_$corner.spef is empty"
    }
    read_netlist $corner
    quietly "creek_$corner.spef" {read_spef $views/creek_$corner.spef}
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "views check: no parasitic annotation report"
    }

    # Drivers whose net has no load (unused macro outputs, unstitched scan inputs) have no wire to
    # extract, so only loaded nets count.
    set unannotated {}
    set unloaded 0
    set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
    foreach name [split [string trim $listing] \n] {
      set name [string trim $name]
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      set terminals 0
      if {$net ne ""} {
        set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$terminals < 2} {
        incr unloaded
      } else {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated] || $partial} {
      lappend problems "creek_$corner.spef: [llength $unannotated] loaded nets unannotated ([join [lrange $unannotated 0 9]]),\
$partial partially annotated"
    }
    lappend findings "creek_$corner.spef: [llength [get_nets *]] nets in the netlist, [llength $unannotated] loaded nets\
unannotated, $partial partially annotated, $unloaded drivers without load"
  }

  constraints {
    # CONSTRAINTS
    set mode $::env(MODE)
    read_netlist slow
    quietly "creek_$mode.sdc" {read_sdc $views/creek_$mode.sdc}
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    if {$clocks ne {rclk sclk}} {
      lappend problems "creek_$mode.sdc: clocks {$clocks} instead of {rclk sclk}"
    }
    lappend findings "creek_$mode.sdc: clocks [join $clocks {, }] read back"
  }

  default {
    error "views check: unknown check $check"
  }
}

# RESULT
foreach line [concat $findings $problems] {
  puts "views check: $line"
}
if {[llength $problems]} {
  error "views check: [llength $problems] problems in $check"
}
set file [open $report w]
puts $file [join $findings \n]
close $file
