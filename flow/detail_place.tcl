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
