source flow/settings.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_views
read_constraints func
estimate_clock_latency
estimate_rc

# ROUTING MODEL
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $place_layer_adjustment

# SEED FROM THE GUIDES
# Cells start spread over their guide box, the rest over the middle of the core. Nesterov placement
# then moves them freely, so a guide is a starting point and not a fence.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set guides {}
set pin_guides {}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  if {[string match "guide *" $name]} {
    lappend guides [[odb::dbStringProperty_find $block $name] getValue]
  } elseif {[string match "pins *" $name]} {
    lappend pin_guides [lindex $name 1] [[odb::dbStringProperty_find $block $name] getValue]
  }
}

expr {srand(1)}
proc spread {inst box} {
  global dbu
  lassign $box x1 y1 x2 y2
  set x [expr {round(($x1 + rand() * ($x2 - $x1)) * $dbu)}]
  set y [expr {round(($y1 + rand() * ($y2 - $y1)) * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc movable {inst} {
  return [expr {![$inst isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"}]
}

set seeded {}
foreach {name box} $pin_guides {
  set macro [$block findInst $name]
  set ports [dict get $pin_guide_pins [[$macro getMaster] getName]]
  foreach iterm [$macro getITerms] {
    if {![string match $ports [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[llength [$net getITerms]] > $pin_guide_fanout} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[movable $inst] && ![dict exists $seeded [$inst getName]]} {
        spread $inst $box
        dict set seeded [$inst getName] 1
      }
    }
  }
}
puts "seeded [dict size $seeded] cells at macro pins"

set middle [list [expr {([$core xMin] + [$core dx] / 3.0) / $dbu}] [expr {([$core yMin] + [$core dy] / 3.0) / $dbu}] \
  [expr {([$core xMax] - [$core dx] / 3.0) / $dbu}] [expr {([$core yMax] - [$core dy] / 3.0) / $dbu}]]
set guided 0
foreach inst [$block getInsts] {
  if {![movable $inst] || [dict exists $seeded [$inst getName]]} continue
  set target $middle
  foreach guide $guides {
    lassign $guide box patterns
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set target $box
        break
      }
    }
    if {$target ne $middle} {
      incr guided
      break
    }
  }
  spread $inst $target
}
puts "seeded $guided cells from [llength $guides] guides"

# GLOBAL PLACEMENT
# Timing-driven placement runs here after scan replacement without trouble. Routability-driven
# placement is off by default: on this floorplan its congestion estimate did not converge in
# eight minutes, so congestion is judged at global route.
set modes {}
if {$::env(TIMING_DRIVEN)} {
  lappend modes -timing_driven
}
if {$::env(ROUTABILITY_DRIVEN)} {
  lappend modes -routability_driven
}
global_placement -skip_initial_place -density $place_density {*}$modes

# RING NODE
# The ring node's cells move into their corner in the order that the placer gave them, by rank in x
# and in y, so that the spread is even and neighbours stay neighbours. The corner's blockage then goes.
lassign [[odb::dbStringProperty_find $block "ring box"] getValue] ring_x1 ring_y1 ring_x2 ring_y2
set ring_cells {}
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]] || [string match u_rrst_sync.* [$inst getName]]} {
    lappend ring_cells $inst
  }
}
set count [llength $ring_cells]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ring_cells]
set by_y [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $ring_cells]
set rank 0
foreach inst $by_x {
  set new_x($inst) [expr {round(($ring_x1 + 2.0 + ($ring_x2 - $ring_x1 - 12.0) * ($rank + 0.5) / $count) * $dbu)}]
  incr rank
}
set rank 0
foreach inst $by_y {
  set new_y($inst) [expr {round(($ring_y1 + 2.0 + ($ring_y2 - $ring_y1 - 8.0) * ($rank + 0.5) / $count) * $dbu)}]
  incr rank
}
foreach inst $ring_cells {
  $inst setLocation $new_x($inst) $new_y($inst)
}
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == round($ring_x1 * $dbu) && [$box yMin] == round($ring_y1 * $dbu) &&
      [$box xMax] == round($ring_x2 * $dbu) && [$box yMax] == round($ring_y2 * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "global_place: found $removed blockages over the ring node's corner"
}
puts "moved $count ring node cells into the north-east corner"

write_db $out/creek.odb
