source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views

# DETAILED PLACEMENT
# The legalizer slows to a crawl on the half-density channel blockages (over 15 minutes against 12 s),
# and the tree stage legalizes three times more. They have served global placement, so they are lifted
# here for good and kept as a block property for the floorplan check.
set block [ord::get_db_block]
set partial {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    set box [$blockage getBBox]
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
    odb::dbBlockage_destroy $blockage
  }
}

# Cells that the placer left over macros or keep-outs may travel up to a macro's width.
detailed_placement -max_displacement {1500 200}

# CHANNEL NETS
# A cell at a macro pin in a pin channel reaches logic across a macro only round the macro's end, on
# 700 to 1,300 um beside the channel's other nets. Global route reads such a wire about a third under
# its extraction, and repair, which plans buffers on straight lines, never splits it. In run 029 a
# reader select in the capture channel (sg13g2_nor2_1) drove 197 fF round the upper capture macro and
# lost 0.6 ns from global to detailed route, and table entry registers drove up to 290 fF round the
# lower tables after the ECO rounds. Each such net therefore starts at an sg13g2_buf_4 beside its
# driver, which drives 1.2 pF and hardly slows with the wire's load.
set dbu [$block getDefUnits]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# A pin guide is a channel when macros lie within a channel's width above and below it.
set channels {}
foreach property [odb::dbProperty_getProperties $block] {
  if {![string match "pins *" [$property getName]]} continue
  set box [lmap value [[odb::dbStringProperty_find $block [$property getName]] getValue] {expr {round($value * $dbu)}}]
  lassign $box x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2}]
  set above 0
  set below 0
  foreach macro $macros {
    if {$middle < [$macro xMin] || $middle > [$macro xMax]} continue
    if {[$macro yMin] >= $y2 && [$macro yMin] - $y2 <= $pair_channel * $dbu} {
      set above 1
    }
    if {[$macro yMax] <= $y1 && $y1 - [$macro yMax] <= $pair_channel * $dbu} {
      set below 1
    }
  }
  if {$above && $below} {
    lappend channels $box
  }
}

# A load lies across a macro when both L-shaped paths from the driver cross one.
proc crosses_macro {x1 y1 x2 y2} {
  global macros
  foreach macro $macros {
    if {$x1 == $x2} {
      if {$x1 > [$macro xMin] && $x1 < [$macro xMax] && min($y1, $y2) < [$macro yMin] && max($y1, $y2) > [$macro yMax]} {
        return 1
      }
    } elseif {$y1 > [$macro yMin] && $y1 < [$macro yMax] && min($x1, $x2) < [$macro xMin] && max($x1, $x2) > [$macro xMax]} {
      return 1
    }
  }
  return 0
}

set channel_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set skipped [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0] sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16]
set channel_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isBlock] || [[[$driver getInst] getMaster] getName] in $skipped} continue
  lassign [$driver getAvgXY] found x y
  set inside 0
  foreach box $channels {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set inside 1
    }
  }
  if {!$found || !$inside} continue
  set across {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {$found && ([crosses_macro $x $y $x $load_y] || [crosses_macro $x $load_y $load_x $load_y]) &&
        ([crosses_macro $x $y $load_x $y] || [crosses_macro $load_x $y $load_x $load_y])} {
      lappend across $iterm
    }
  }
  if {[llength $across]} {
    lappend channel_nets [list $net $x $y $across]
  }
}
set index 0
foreach entry $channel_nets {
  lassign $entry net x y across
  set buffer [odb::dbInst_create $block $channel_buffer "channel_buffer_$index"]
  set out_net [odb::dbNet_create $block "channel_buffer_${index}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $across {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  incr index
}
puts "place: channel nets given a buffer beside their driver: $index"

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {![string match channel_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose

odb::dbStringProperty_create $block "partial blockages" $partial

# The enable registers were fixed beside their gates for placement. The tree stage sets them and
# any buffer on their wires beside the gates again, so they are released here.
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $inst setPlacementStatus PLACED
  }
}

# SUPPLY CHECK
# Repair added buffers and ties, so every cell is joined to the supply nets again and the grid checked.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "power grid: [llength $unconnected] unconnected supply pins, first [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.unconnected.rpt
}

# Spares are fixed from here on. Legalization in the later stages lifts the pin channels' partial
# blockages, and would otherwise push a spare into a channel or its exit.
dict for {cluster insts} [spare_instances $block] {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}

report_design_area
spare_check place
write_db $out/creek.odb
write_verilog $out/creek.v
