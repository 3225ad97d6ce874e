source flow/settings.tcl
read_db $::env(INPUT)

# Supply wires, supply pins and blockages would hide the cells at this scale, so the picture leaves
# them out. Nothing is written back to the database.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $::env(STAGE_DIR)/image.def

# SPARE CLUSTERS
# The extent of each cluster in um from the die origin, drawn over the cells by the picture script.
set dbu [$block getDefUnits]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set file [open $::env(STAGE_DIR)/spares.txt w]
dict for {cluster box} $clusters {
  puts $file "$cluster [lmap value $box {expr {$value / double($dbu)}}]"
}
close $file
