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

# CAPTURE CHANNEL
# Reader A's pins open into the channel between the capture macros, and its reader select sits at
# the pins. The select's output reaches the logic above the upper macro only round the macro's west
# end, about 900 um on Metal4 and Metal5 beside 63 others. Global route reads those nets about a third
# under their extraction: in run 029 an sg13g2_nor2_1 drove 197 fF extracted where the estimate had
# 152 fF, and its path lost 0.6 ns from global to detailed route. Every net from the channel to the
# logic above the upper macro therefore starts at a buffer beside its driver.
foreach {role master pattern} $macro_roles {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set macro($role) $inst
    }
  }
}
lassign [[odb::dbStringProperty_find $block "pins [$macro(capture_a) getName]"] getValue] channel_x1 channel_y1 channel_x2 channel_y2
set dbu [$block getDefUnits]
set upper_top [[$macro(capture_b) getBBox] yMax]
set ties [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
set channel_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set channel_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isBlock] || [[[$driver getInst] getMaster] getName] in $ties} continue
  lassign [$driver getAvgXY] found x y
  if {!$found || $x < $channel_x1 * $dbu || $x > $channel_x2 * $dbu || $y < $channel_y1 * $dbu || $y > $channel_y2 * $dbu} continue
  set beyond {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found load_x load_y
    if {$found && $load_y > $upper_top} {
      lappend beyond $iterm
    }
  }
  if {[llength $beyond]} {
    lappend channel_buffers [list $net $x $y $beyond]
  }
}
set index 0
foreach entry $channel_buffers {
  lassign $entry net x y beyond
  set buffer [odb::dbInst_create $block $channel_buffer "capture_channel_$index"]
  set out_net [odb::dbNet_create $block "capture_channel_${index}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $beyond {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  incr index
}
puts "place: nets from the capture channel to the logic above it given a buffer: $index"

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {![string match capture_channel_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

report_design_area
spare_check place
write_db $out/creek.odb
write_verilog $out/creek.v
