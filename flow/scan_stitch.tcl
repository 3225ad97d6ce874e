source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# clock_port NET: the input port behind a clock net, traced back through buffers, inverters and clock
# gates (the input that Liberty marks as a clock). Empty when the trace ends anywhere else.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inputs {}
  set clocks {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks $iterm
      }
    }
  }
  if {[llength $clocks] == 1} {
    return [clock_port [[lindex $clocks 0] getNet]]
  }
  if {[llength $inputs] == 1} {
    return [clock_port [[lindex $inputs 0] getNet]]
  }
  return ""
}

set chain_counts [list sclk $scan_chains_sclk rclk $scan_chains_rclk]
set domain [dict create]
set position [dict create]
set sources [dict create]
set plain {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
  if {![string match sg13g2_sdf* $master]} continue
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend unknown "$name (no clock)"
    continue
  }
  if {![dict exists $sources [$clock_net getName]]} {
    dict set sources [$clock_net getName] [clock_port $clock_net]
  }
  set port [dict get $sources [$clock_net getName]]
  if {![dict exists $chain_counts $port]} {
    lappend unknown "$name (clock net [$clock_net getName] traced to '$port')"
    continue
  }
  dict set domain $name $port
  set box [$inst getBBox]
  dict set position $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $plain]} {
  error "scan_stitch: [llength $plain] flops without scan, first [lrange $plain 0 4]"
}
if {[llength $unknown]} {
  error "scan_stitch: [llength $unknown] scan flops outside sclk and rclk, first [lrange $unknown 0 4]"
}
dict for {net port} $sources {
  puts "clock net $net: $port"
}

# SYNCHRONIZER FIRST STAGES
# A first stage carries the stage1_q name of the synchronizer units, or takes D straight from a flop of
# the other clock. Its second stage is the flop whose D it drives. The pair is kept next to each
# other in the chain, and no chain ends on a first stage, because its Q would then also drive scan_out.
set first_stages [dict create]
set partner [dict create]
foreach name [dict keys $domain] {
  set inst [$block findInst $name]
  set foreign 0
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"} {
    set driver [[[$data getFirstOutput] getInst] getName]
    if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $name]} {
      set foreign 1
    }
  }
  if {!$foreign && ![string match *.stage1_q* $name]} continue
  dict set first_stages $name 1

  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  set seconds {}
  foreach iterm [$output getITerms] {
    set load [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $load]} {
      lappend seconds $load
    }
  }
  if {[llength $seconds] == 1 && [dict get $domain [lindex $seconds 0]] eq [dict get $domain $name]} {
    dict set partner $name [lindex $seconds 0]
  }
}
puts "synchronizer first stages [dict size $first_stages], with their second stage [dict size $partner]"

# ends_chain NAME: whether a flop may drive scan_out. Besides first stages, flops that drive a port
# already are left out, and so are flops without a reset, so that scan_out stays low in reset like the
# RTL's tied output.
proc ends_chain {name} {
  global block first_stages tie_high_cell
  if {[dict exists $first_stages $name]} {
    return 0
  }
  set inst [$block findInst $name]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} {
    return 0
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [$reset getFirstOutput] eq "NULL"} {
    return 0
  }
  return [expr {[[[[$reset getFirstOutput] getInst] getMaster] getName] ne [lindex $tie_high_cell 0]}]
}

# GROUPS
# extent NAMES: bounding box of the flops' centres.
proc extent {names} {
  global position
  set x1 1e9
  set y1 1e9
  set x2 -1e9
  set y2 -1e9
  foreach name $names {
    lassign [dict get $position $name] x y
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# bisect NAMES PARTS: splits the flops into PARTS groups of equal count, each cut across the longer
# side of the box, so that group sizes differ by one flop at most.
proc bisect {names parts} {
  global position
  if {$parts == 1} {
    return [list $names]
  }
  lassign [extent $names] x1 y1 x2 y2
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
  set keyed {}
  foreach name $names {
    lappend keyed [list $name [lindex [dict get $position $name] $axis]]
  }
  set sorted {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  set left [expr {$parts / 2}]
  set count [expr {[llength $sorted] * $left / $parts}]
  return [concat [bisect [lrange $sorted 0 $count-1] $left] [bisect [lrange $sorted $count end] [expr {$parts - $left}]]]
}

set groups {}
dict for {clock count} $chain_counts {
  set names {}
  dict for {name flop_clock} $domain {
    if {$flop_clock eq $clock} {
      lappend names $name
    }
  }
  set split [bisect $names $count]
  # Chains are numbered west to east, like their pins.
  set keyed {}
  foreach names $split {
    lassign [extent $names] x1 y1 x2 y2
    lappend keyed [list [expr {($x1 + $x2) / 2.0}] $names]
  }
  foreach item [lsort -real -index 0 $keyed] {
    lappend groups [list $clock [lindex $item 1]]
  }
}

# A second stage that fell into another group changes places with the flop of its first stage's group
# that lies nearest to it.
set group_of [dict create]
set index 0
foreach group $groups {
  foreach name [lindex $group 1] {
    dict set group_of $name $index
  }
  incr index
}
set exchanged 0
dict for {first second} $partner {
  set home [dict get $group_of $first]
  set away [dict get $group_of $second]
  if {$home == $away} continue
  lassign [dict get $position $second] x y
  set best ""
  set best_distance 1e9
  foreach name [lindex $groups $home 1] {
    if {[dict exists $first_stages $name] || $name in [dict values $partner]} continue
    lassign [dict get $position $name] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no flop to exchange for $second"
  }
  set home_names [lindex $groups $home 1]
  set away_names [lindex $groups $away 1]
  set home_names [lreplace $home_names [lsearch -exact $home_names $best] [lsearch -exact $home_names $best] $second]
  set away_names [lreplace $away_names [lsearch -exact $away_names $second] [lsearch -exact $away_names $second] $best]
  lset groups $home 1 $home_names
  lset groups $away 1 $away_names
  dict set group_of $second $home
  dict set group_of $best $away
  incr exchanged
}
puts "second stages moved to their first stage's group: $exchanged"

# ORDER
# serpentine NAMES TOWARD: orders the flops in strips that run toward the point TOWARD. The strip count
# is even, so the walk starts and ends on the side of the group that faces the scan pins. The strip
# width sqrt(3 A / n) balances the turns against the zigzag inside a strip.
proc serpentine {names toward} {
  global position
  lassign [extent $names] x1 y1 x2 y2
  lassign $toward target_x target_y
  set centre_x [expr {($x1 + $x2) / 2.0}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  if {abs($target_y - $centre_y) >= abs($target_x - $centre_x)} {
    set along 1
    set low $x1
    set width [expr {$x2 - $x1}]
    set length [expr {$y2 - $y1}]
    set outward [expr {$target_y <= $centre_y}]
    set from_low [expr {$target_x <= $centre_x}]
  } else {
    set along 0
    set low $y1
    set width [expr {$y2 - $y1}]
    set length [expr {$x2 - $x1}]
    set outward [expr {$target_x <= $centre_x}]
    set from_low [expr {$target_y <= $centre_y}]
  }
  set across [expr {1 - $along}]
  set width [expr {max($width, 1.0)}]
  set length [expr {max($length, 1.0)}]
  set strips [expr {max(2, 2 * round(sqrt([llength $names] * $width / (3.0 * $length)) / 2.0))}]
  set step [expr {$width / $strips}]

  for {set strip 0} {$strip < $strips} {incr strip} {
    set members($strip) {}
  }
  foreach name $names {
    set coordinates [dict get $position $name]
    set strip [expr {min($strips - 1, int(([lindex $coordinates $across] - $low) / $step))}]
    lappend members($strip) [list $name [lindex $coordinates $along]]
  }

  set order {}
  for {set turn 0} {$turn < $strips} {incr turn} {
    set strip [expr {$from_low ? $turn : $strips - 1 - $turn}]
    set direction [expr {($turn % 2 == 0) == $outward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 $members($strip)] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# untangle NAMES START END: 2-opt on the walk from the point START through the flops to the point END.
# A section is reversed wherever that shortens the walk, until no reversal does.
proc untangle {names start end} {
  global position
  set walk [list [list "" {*}$start]]
  foreach name $names {
    lappend walk [list $name {*}[dict get $position $name]]
  }
  lappend walk [list "" {*}$end]
  set count [llength $walk]
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count - 3} {incr a} {
      lassign [lrange [lindex $walk $a] 1 2] ax ay
      lassign [lrange [lindex $walk $a+1] 1 2] bx by
      for {set c [expr {$a + 2}]} {$c < $count - 1} {incr c} {
        lassign [lrange [lindex $walk $c] 1 2] cx cy
        lassign [lrange [lindex $walk $c+1] 1 2] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) - 0.001} {
          set walk [lreplace $walk $a+1 $c {*}[lreverse [lrange $walk $a+1 $c]]]
          lassign [lrange [lindex $walk $a+1] 1 2] bx by
          set improved 1
        }
      }
    }
  }
  set order {}
  foreach item [lrange $walk 1 end-1] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc pin_point {term} {
  global dbu
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  if {!$found} {
    error "scan_stitch: pin without a location"
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The flop that may end the chain and lies nearest to scan_out is taken last. The others follow the
# serpentine from scan_in to it, which 2-opt then shortens.
set seconds [dict values $partner]
set chains {}
set index 0
foreach group $groups {
  lassign $group clock names
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
  }
  lassign [pin_point $scan_in] in_x in_y
  lassign [pin_point $scan_out] out_x out_y

  set last ""
  set best_distance 1e9
  foreach name $names {
    if {![ends_chain $name] || $name in $seconds} continue
    lassign [dict get $position $name] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$distance < $best_distance} {
      set last $name
      set best_distance $distance
    }
  }
  if {$last eq ""} {
    error "scan_stitch: chain $index has no flop that may drive scan_out"
  }
  set at [lsearch -exact $names $last]
  set names [lreplace $names $at $at]

  set order [serpentine $names [list [expr {($in_x + $out_x) / 2.0}] [expr {($in_y + $out_y) / 2.0}]]]
  set order [untangle $order [list $in_x $in_y] [dict get $position $last]]
  lappend order $last

  dict for {first second} $partner {
    if {[lsearch -exact $order $first] < 0 || [lsearch -exact $order $second] < 0} continue
    set at [lsearch -exact $order $second]
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
  }
  lappend chains [list $index $clock $order]
  incr index
}

# STITCH
# sweep NET: removes a net that nothing reads any more, with the tie cell or buffer that drove it.
proc sweep {net} {
  global tie_low_cell tie_high_cell
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]] && ![string match sg13g2_buf_* $master]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removed [$inst getName] ($master)"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

set enable [[$block findBTerm scan_en] getNet]
set old_outputs {}
foreach chain $chains {
  lassign $chain index clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set at 0
  foreach name $order {
    set inst [$block findInst $name]
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        error "scan_stitch: $name/$pin is connected already"
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_q$at"]
      $q connect $previous
    }
    incr at
  }

  # The RTL ties the scan outputs low, so the old driver goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend old_outputs [$old getName]
  }
  $scan_out connect $previous
}

# A tie net that survives keeps the name of a scan output, which would clash with the port in the
# netlist, so it is renamed after its driver.
foreach name [lsort -unique $old_outputs] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  sweep $net
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set driver [$net getFirstOutput]
    set new_name [expr {$driver eq "NULL" ? "${name}_old" : "[[$driver getInst] getName]_[[$driver getMTerm] getName]"}]
    if {[$block findNet $new_name] ne "NULL"} {
      error "scan_stitch: net $new_name exists already"
    }
    $net rename $new_name
    puts "renamed net $name to $new_name"
  }
}

# CHECKS
set problems {}
set placed [dict create]
set lengths [dict create]
set wire 0.0
set port_wire 0.0
set summary {}
foreach chain $chains {
  lassign $chain index clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  set previous_point [pin_point $scan_in]
  set chain_wire 0.0
  set loads 0
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    lappend problems "scan_in\[$index\] drives $loads pins"
  }
  foreach name $order {
    if {[dict exists $placed $name]} {
      lappend problems "$name is in chains [dict get $placed $name] and $index"
    }
    dict set placed $name $index
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    if {[$scan_data getNet] ne $previous} {
      lappend problems "$name/SCD is not on the previous flop's Q in chain $index"
    }
    if {[$scan_enable getNet] ne $enable} {
      lappend problems "$name/SCE is not on scan_en"
    }
    set traced [clock_port [[$inst findITerm CLK] getNet]]
    if {$traced ne $clock} {
      lappend problems "$name is clocked by $traced in the $clock chain $index"
    }
    lassign $previous_point x y
    lassign [pin_point $scan_data] next_x next_y
    set hop [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set chain_wire [expr {$chain_wire + $hop}]
    if {$name eq [lindex $order 0]} {
      set port_wire [expr {$port_wire + $hop}]
    }
    set q [$inst findITerm Q]
    set previous [$q getNet]
    set previous_point [pin_point $q]
  }
  set last [lindex $order end]
  if {[$scan_out getNet] ne $previous || [$previous getFirstOutput] ne [[$block findInst $last] findITerm Q]} {
    lappend problems "scan_out\[$index\] is not driven by the last flop $last"
  }
  if {[dict exists $first_stages $last]} {
    lappend problems "chain $index ends on the synchronizer first stage $last"
  }
  lassign $previous_point x y
  lassign [pin_point $scan_out] next_x next_y
  set hop [expr {abs($next_x - $x) + abs($next_y - $y)}]
  set chain_wire [expr {$chain_wire + $hop}]
  set port_wire [expr {$port_wire + $hop}]
  set wire [expr {$wire + $chain_wire}]
  dict lappend lengths $clock [llength $order]
  lappend summary [format "chain %d  %-5s %5d flops  %9.1f um" $index $clock [llength $order] $chain_wire]
}

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![dict exists $placed [$inst getName]]} {
    lappend problems "[$inst getName] is in no chain"
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend problems "[$inst getName]/$pin is unconnected"
    }
  }
}
dict for {clock count} $chain_counts {
  set counts [dict get $lengths $clock]
  if {[llength $counts] != $count} {
    lappend problems "$clock has [llength $counts] chains instead of $count"
  }
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend problems "$clock chains are unbalanced: $counts"
  }
}

puts [join $summary \n]
puts [format "scan flops %d, added scan wiring %.1f um Manhattan (%.1f um of it to and from the ports)" \
  [dict size $placed] $wire $port_wire]
if {[llength $problems]} {
  puts [join [lrange $problems 0 19] \n]
  error "scan_stitch: [llength $problems] problems"
}

# LONG HOPS
# A hop longer than 100 um loads the launching flop's Q with its wire in functional mode, and a hop
# across a macro runs round it once routed: one went from a position register below the slope table
# to a table read register in the pin channel, 281 fF on the register's Q and 0.68 ns of setup at slow
# in run 013. Such a hop gets a buffer beside the launching flop, so that Q sees only its input.
set hop_limit 100.0
set hop_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set isolated 0
foreach chain $chains {
  lassign $chain index clock order
  set previous ""
  foreach name $order {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    if {$previous ne ""} {
      set q [$previous findITerm Q]
      lassign [pin_point $q] x y
      lassign [pin_point $scan_data] next_x next_y
      if {abs($next_x - $x) + abs($next_y - $y) > $hop_limit} {
        set buffer [odb::dbInst_create $block $hop_buffer "scan_hop_$isolated"]
        set hop_net [odb::dbNet_create $block "scan_hop_${isolated}_net"]
        lassign [$previous getLocation] px py
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        $scan_data disconnect
        [$buffer findITerm A] connect [$q getNet]
        [$buffer findITerm X] connect $hop_net
        $scan_data connect $hop_net
        incr isolated
      }
    }
    set previous $inst
  }
}
puts "scan hops over $hop_limit um given a buffer: $isolated"

# CHAIN LIST
# One line per chain: index, clock, length, then the flops from scan_in to scan_out.
set file [open $out/chains.txt w]
foreach chain $chains {
  lassign $chain index clock order
  puts $file [join [concat $index $clock [llength $order] $order] " "]
}
close $file

spare_check scan_stitch
write_db $out/creek.odb
