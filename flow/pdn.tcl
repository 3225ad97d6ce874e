source flow/settings.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 stripes directly. TopMetal1 carries the block pins, TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4 in bands as short as 39 um, so the Metal5 stripes are close.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# METAL5 EDGE BANDS
# Over a macro, Metal5 between its horizontal stripes can be reached only from the macro's east and
# west ends, since the macro blocks Metal1 to Metal4 below. A global route that takes Metal5 in a
# gcell row across a macro's north or south edge leaves the router a wire that must cross the edge
# stripe, as offset_entry[4] did against VDD at the SLOPE table's north edge in a rebuild of release
# 1.0. Metal5 is therefore blocked from each north and south edge to the second stripe inside it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set bands 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set stripes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
        lappend stripes [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set stripes [lsort -integer -index 0 -unique $stripes]
  if {[llength $stripes] < 4} {
    error "power grid: [llength $stripes] Metal5 stripes over [$inst getName]"
  }
  set south [lindex $stripes 1 0]
  set north [lindex $stripes end-1 1]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] $south
  odb::dbObstruction_create $block $metal5 [$box xMin] $north [$box xMax] [$box yMax]
  puts [format "metal5 bands over %s: %.2f to %.2f and %.2f to %.2f um" [$inst getName] \
    [expr {[$box yMin] / double($dbu)}] [expr {$south / double($dbu)}] [expr {$north / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr bands 2
}
puts "metal5 edge bands: $bands"

# CHECKS
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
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

write_db $out/creek.odb
