set out $::env(STAGE_DIR)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# SIGNAL PINS BY EDGE
# A pin belongs to the die edge that its shape touches. West and east run south to north, north and
# south run west to east.
set problems {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend problems "[$bterm getName] has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } else {
    lappend problems "[$bterm getName] is not on the die edge"
    continue
  }
  lappend pins($edge) [list $position [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}
if {[llength $problems]} {
  error "pin order: [join $problems {; }]"
}

# TABLE
set file [open $out/creek_pins.csv w]
puts $file "# Pin order of creek on each die edge, written by flow/pin_order.tcl from [file tail $::env(INPUT)]."
puts $file "# West and east run south to north, north and south west to east. Centres in um from the die's lower-left corner."
puts $file "edge,order,pin,direction,layer,x_um,y_um"
set total 0
foreach edge {north east south west} {
  if {![info exists pins($edge)]} continue
  set order 0
  foreach pin [lsort -real -index 0 $pins($edge)] {
    lassign $pin position name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer $x $y]
  }
  puts "pin order: $edge $order pins"
  incr total $order
}
close $file
puts "pin order: $total signal pins in $out/creek_pins.csv"
