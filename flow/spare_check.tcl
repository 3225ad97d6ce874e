# SPARE CLUSTERS
# Shared by the spare step, every stage after it, the floorplan check and the metal-only patch.
# Sourced after flow/settings.tcl. Distances are in um from the core's lower-left corner unless a
# proc says dbu; dbu coordinates are the database's own.
set spare_pitch 220.0

# Content of one cluster, in placement order: master and count.
set spare_content {
  sg13g2_tielo 1 sg13g2_tiehi 1
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_and2_1 1
  sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1
  sg13g2_antennanp 2
}

# Tie of every input: first inputs and the diodes low, the others high.
set spare_ties {
  sg13g2_inv_1     {A lo}
  sg13g2_nand2_1   {A lo B hi}
  sg13g2_nor2_1    {A lo B hi}
  sg13g2_nand3_1   {A lo B hi C hi}
  sg13g2_nor3_1    {A lo B hi C hi}
  sg13g2_and2_1    {A lo B hi}
  sg13g2_or2_1     {A lo B hi}
  sg13g2_a21oi_1   {A1 lo A2 hi B1 hi}
  sg13g2_o21ai_1   {A1 lo A2 hi B1 hi}
  sg13g2_xor2_1    {A lo B hi}
  sg13g2_mux2_1    {A0 lo A1 hi S lo}
  sg13g2_buf_4     {A lo}
  sg13g2_antennanp {A lo}
  sg13g2_tielo     {}
  sg13g2_tiehi     {}
}

# The tie cell and output pin of each side.
set spare_tie_cells {lo {sg13g2_tielo L_LO} hi {sg13g2_tiehi L_HI}}

# NAMES
# A cluster is named after the point of the half-pitch lattice nearest its centre.
proc spare_lattice {x y} {
  global spare_pitch
  return [list [expr {int(round($x / ($spare_pitch / 2.0)))}] [expr {int(round($y / ($spare_pitch / 2.0)))}]]
}

proc spare_tie_net_name {column row side} {
  return spare_${column}_${row}_$side
}

# The cells of cluster COLUMN ROW: a list of {name master}.
proc spare_cluster_cells {column row} {
  global spare_content
  set cells {}
  foreach {master count} $spare_content {
    regsub {^sg13g2_} $master {} type
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list spare_${column}_${row}_${type}_$k $master]
    }
  }
  return $cells
}

# RECORDS
# The block property "spare clusters": a list of {column row x y region}, x and y the centre.
proc spare_clusters {block} {
  set property [odb::dbStringProperty_find $block "spare clusters"]
  if {$property eq "NULL"} {
    error "spares: the database has no \"spare clusters\" property"
  }
  set clusters [$property getValue]
  if {![llength $clusters]} {
    error "spares: the \"spare clusters\" property is empty"
  }
  return $clusters
}

# Spare instances in the database by cluster: a dict from "column row" to a list of dbInst. Every
# instance whose name begins with spare_ is listed, under "-" when the name does not parse.
proc spare_instances {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_(\d+)_(\d+)_.+_\d+$} $name -> column row]} {
      dict lappend found "$column $row" $inst
    } else {
      dict lappend found - $inst
    }
  }
  return $found
}

# Names of the spares that a change list marks as used (lines "used<TAB>instance<TAB>master<TAB>reason").
proc spare_used_list {file} {
  if {![file exists $file]} {
    error "spares: no change list $file"
  }
  set channel [open $file]
  set used {}
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "used"} {
      lappend used [lindex $fields 1]
    }
  }
  close $channel
  return $used
}

# KEEP-OUTS
# Where no spare may stand: a dict with the core box, the boxes {kind x1 y1 x2 y2} and the sclk pin
# with its radius, all in dbu. Kinds: macro halo (each macro grown by the halo on every side), hard
# blockage (the halos' own blockages and the keep-out beyond the clock reach), channel (the partial
# blockages over the pin channels and their exits, kept as a property once placement lifts them)
# and pin guide (the "pins <macro>" properties).
proc spare_keepouts {block} {
  global macro_halo gate_radius
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list "macro halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    set kind [expr {$density > 0 && $density < 100 ? "channel" : "hard blockage"}]
    lappend boxes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set kept [odb::dbStringProperty_find $block "partial blockages"]
  if {$kept ne "NULL"} {
    foreach box [$kept getValue] {
      lappend boxes [list channel {*}[lrange $box 0 3]]
    }
  }
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    if {![string match "pins *" $name]} continue
    set box {}
    foreach value [[odb::dbStringProperty_find $block $name] getValue] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend boxes [list "pin guide" {*}$box]
  }
  set sclk [$block findBTerm sclk]
  if {$sclk eq "NULL"} {
    error "spares: no sclk port"
  }
  lassign [$sclk getFirstPinLocation] found sclk_x sclk_y
  if {!$found} {
    error "spares: the sclk port is not placed"
  }
  return [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] boxes $boxes \
    sclk [list $sclk_x $sclk_y] radius [expr {round($gate_radius * $dbu)}]]
}

# Why the box X1 Y1 X2 Y2 (dbu) may not hold a spare, or "" if it may.
proc spare_box_fault {keepouts x1 y1 x2 y2} {
  lassign [dict get $keepouts core] cx1 cy1 cx2 cy2
  if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
    return "outside the core"
  }
  foreach box [dict get $keepouts boxes] {
    lassign $box kind bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
      return $kind
    }
  }
  lassign [dict get $keepouts sclk] px py
  set dx [expr {max($x1 - $px, 0, $px - $x2)}]
  set dy [expr {max($y1 - $py, 0, $py - $y2)}]
  if {hypot($dx, $dy) <= [dict get $keepouts radius]} {
    return "sclk radius"
  }
  return ""
}

# GUIDES
# Placement guides as {name x1 y1 x2 y2} in dbu, and the guide that a point (dbu) lies in: the
# smallest one that holds it, or "-".
proc spare_guides {block} {
  set dbu [$block getDefUnits]
  set guides {}
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    if {![string match "guide *" $name]} continue
    set box {}
    foreach value [lindex [[odb::dbStringProperty_find $block $name] getValue] 0] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend guides [list [lindex $name 1] {*}$box]
  }
  return $guides
}

proc spare_region {guides x y} {
  set region -
  set smallest ""
  foreach guide $guides {
    lassign $guide name x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    if {$smallest eq "" || $area < $smallest} {
      set region $name
      set smallest $area
    }
  }
  return $region
}

# STAGE CHECK
# spare_check STAGE ?USED?: fails on a missing, added, re-mastered, unplaced or unsupplied spare, and
# on a spare input off its own tie net, a connected spare output, a tie net that reaches a cell of
# another cluster or of the design, or a spare or tie net that lost dont_touch. Spares named in USED
# (a change list's used cells) are held only to their existence, master, placement and supplies.
proc spare_check {stage {used {}}} {
  global spare_ties spare_tie_cells
  set block [ord::get_db_block]
  set tie_side [dict create]
  foreach {side tie} $spare_tie_cells {
    dict set tie_side [lindex $tie 0] $side
  }
  set found [spare_instances $block]
  set problems {}
  set expected [dict create]
  set clusters 0
  set cells 0
  foreach cluster [spare_clusters $block] {
    lassign $cluster column row
    incr clusters
    set members [dict create]
    foreach inst [expr {[dict exists $found "$column $row"] ? [dict get $found "$column $row"] : {}}] {
      dict set members [$inst getName] $inst
    }
    set names {}
    foreach cell [spare_cluster_cells $column $row] {
      lassign $cell name master
      dict set expected $name 1
      lappend names $name
      if {![dict exists $members $name]} {
        lappend problems "$name is missing"
        continue
      }
      incr cells
      set inst [dict get $members $name]
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is a [[$inst getMaster] getName], not a $master"
        continue
      }
      if {![$inst isPlaced]} {
        lappend problems "$name is not placed"
      }
      foreach supply {VDD VSS} {
        set iterm [$inst findITerm $supply]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
          lappend problems "$name/$supply is not on $supply"
        }
      }
      if {$name in $used} continue
      if {![$inst isDoNotTouch]} {
        lappend problems "$name has lost dont_touch"
      }
      set ties [dict get $spare_ties $master]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {[dict exists $tie_side $master]} {
            set want [spare_tie_net_name $column $row [dict get $tie_side $master]]
            if {$net eq "NULL" || [$net getName] ne $want} {
              lappend problems "$name/$pin does not drive $want"
            }
          } elseif {$net ne "NULL"} {
            lappend problems "$name/$pin drives [$net getName]"
          }
        } elseif {[dict exists $ties $pin]} {
          set want [spare_tie_net_name $column $row [dict get $ties $pin]]
          if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $want"
          }
        } else {
          lappend problems "$name/$pin has no tie in the map"
        }
      }
    }

    # Tie nets: driven by their own tie cell, loaded by their own cluster only, dont_touch.
    foreach {side tie} $spare_tie_cells {
      regsub {^sg13g2_} [lindex $tie 0] {} type
      set driver spare_${column}_${row}_${type}_0
      if {$driver in $used} continue
      set net_name [spare_tie_net_name $column $row $side]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend problems "tie net $net_name is missing"
        continue
      }
      if {![$net isDoNotTouch]} {
        lappend problems "tie net $net_name has lost dont_touch"
      }
      if {[llength [$net getBTerms]]} {
        lappend problems "tie net $net_name reaches a port"
      }
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ni $names} {
          lappend problems "tie net $net_name reaches $load/[[$iterm getMTerm] getName] outside its cluster"
        }
      }
    }
  }

  # Spares and tie nets that no recorded cluster holds.
  dict for {key insts} $found {
    foreach inst $insts {
      if {![dict exists $expected [$inst getName]]} {
        lappend problems "[$inst getName] is not a cell of a recorded cluster"
      }
    }
  }
  set tie_names [dict create]
  foreach cluster [spare_clusters $block] {
    lassign $cluster column row
    dict set tie_names [spare_tie_net_name $column $row lo] 1
    dict set tie_names [spare_tie_net_name $column $row hi] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match spare_* $name] && ![dict exists $tie_names $name]} {
      lappend problems "net $name is not a tie net of a recorded cluster"
    }
  }

  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    error "spares: $stage: [llength $problems] problems, first: [lindex $problems 0]"
  }
  set exempt [expr {[llength $used] ? ", all tied and unloaded but the [llength $used] used" : ", all tied and unloaded"}]
  puts "spares: $stage: $clusters clusters, $cells cells$exempt"
}

# spare_check_file STAGE DB: the same check on a written database, in a session of its own.
proc spare_check_file {stage db} {
  set script [file rootname $db]_spares.tcl
  set file [open $script w]
  puts $file "source flow/settings.tcl"
  puts $file "source flow/spare_check.tcl"
  puts $file [list read_db $db]
  puts $file [list spare_check $stage]
  close $file
  if {[catch {exec openroad -exit -no_init $script 2>@ stderr} text]} {
    puts $text
    error "spares: $stage: the check of $db failed"
  }
  if {![regexp -line {^spares: .*$} $text line]} {
    error "spares: $stage: no result from the check of $db"
  }
  puts $line
}
