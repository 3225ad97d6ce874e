source flow/settings.tcl
source flow/spare_check.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set changes {}

# CELL FUNCTIONS
# Each combinational cell's output function from the slow Liberty, as a Tcl expression over its
# input pins, so that cones of the database can be evaluated.
set functions [dict create]
set file [open $slow_lib]
set cell ""
set pin ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> text]} {
    if {[string match *IQ* $text]} continue
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)}]
    dict set functions $cell [list $pin [string map {* " && " + " || "} $expression]]
  }
}
close $file

proc combinational {inst} {
  global functions
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [dict exists $functions [$master getName]]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A net seen through buffers: the net that the buffer tree starts from.
proc root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A root net and its buffered copies.
proc copies {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend nets {*}[copies [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc output_net {inst} {
  global functions
  return [[$inst findITerm [lindex [dict get $functions [[$inst getMaster] getName]] 0]] getNet]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Value of a net for the values given to some root nets (a dict by net name).
proc evaluate {net given} {
  global functions
  set net [root $net]
  set name [$net getName]
  if {[dict exists $given $name]} {
    return [dict get $given $name]
  }
  set inst [driver_inst $net]
  if {$inst eq "" || ![combinational $inst]} {
    error "patch: $name is free in the evaluation"
  }
  lassign [dict get $functions [[$inst getMaster] getName]] output expression
  foreach iterm [input_iterms $inst] {
    set value([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] $given]
  }
  return [expr $expression]
}

# Value of a net, 0, 1 or x, for the values given to some root nets, where a net that nothing given
# fixes is x. A gate's output is fixed when every value of its x inputs gives the same result. The
# caller clears the memo, level_memo, before each new set of given values.
proc evaluate3 {net given} {
  global functions level_memo
  set net [root $net]
  set name [$net getName]
  if {[dict exists $given $name]} {
    return [dict get $given $name]
  }
  if {[info exists level_memo($name)]} {
    return $level_memo($name)
  }
  set inst [driver_inst $net]
  if {$inst eq "" || ![combinational $inst]} {
    return x
  }
  lassign [dict get $functions [[$inst getMaster] getName]] output expression
  set known {}
  set free {}
  foreach iterm [input_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set level [evaluate3 [$iterm getNet] $given]
    if {$level eq "x"} {
      lappend free $pin
    } else {
      dict set known $pin $level
    }
  }
  set seen {}
  foreach chosen [assignments $free] {
    array unset value
    array set value [dict merge $known $chosen]
    set result [expr $expression]
    if {$result ni $seen} {
      lappend seen $result
    }
  }
  set level_memo($name) [expr {[llength $seen] == 1 ? [lindex $seen 0] : "x"}]
  return $level_memo($name)
}

# Combinational fan-in of a net up to a depth of gates, buffers not counted: a dict of root net
# name to the gate that drives it.
proc cone {net depth} {
  set gates [dict create]
  set front [list [list [root $net] 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net level
    set name [$net getName]
    if {[dict exists $gates $name]} continue
    set inst [driver_inst $net]
    dict set gates $name $inst
    if {$inst eq "" || ![combinational $inst] || $level >= $depth} continue
    foreach iterm [input_iterms $inst] {
      lappend front [list [root [$iterm getNet]] [expr {$level + 1}]]
    }
  }
  return $gates
}

# Registers and root nets that a net depends on.
proc support {net} {
  global support_memo
  set net [root $net]
  set name [$net getName]
  if {[info exists support_memo($name)]} {
    return $support_memo($name)
  }
  set inst [driver_inst $net]
  if {$inst eq "" || ![combinational $inst]} {
    set support_memo($name) [list $name]
    return $support_memo($name)
  }
  set names {}
  foreach iterm [input_iterms $inst] {
    foreach leaf [support [$iterm getNet]] {
      if {$leaf ni $names} {
        lappend names $leaf
      }
    }
  }
  set support_memo($name) [lsort $names]
  return $support_memo($name)
}

# Every assignment of 0 and 1 to a list of names, as dicts.
proc assignments {names} {
  set result [list [dict create]]
  foreach name $names {
    set next {}
    foreach partial $result {
      lappend next [dict replace $partial $name 0] [dict replace $partial $name 1]
    }
    set result $next
  }
  return $result
}

# REGISTERS BY NAME
# Registers keep their RTL names through the flow, with the mapper's suffix after the $.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [combinational $inst]} continue
  set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
  dict set registers $name $inst
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "patch: no register $name"
  }
  return [dict get $registers $name]
}

proc data_net {name} {
  return [[[register $name] findITerm D] getNet]
}

# SPARES
set spares {}
dict for {cluster insts} [spare_instances $block] {
  if {$cluster eq "-"} {
    error "patch: spare [[lindex $insts 0] getName] is named after no cluster"
  }
  foreach inst $insts {
    lappend spares [list $inst $cluster]
  }
}
if {![llength $spares]} {
  error "patch: no spare cells in $::env(INPUT)"
}
set taken {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc pin_list {connections} {
  return [join [lmap {pin net} $connections {string cat $pin " " [$net getName]}] ", "]
}

# Tie net of an input pin of a master, by the spares' tie map.
proc tie_net {cluster master pin} {
  global block spare_ties
  regsub {_\d+$} $master _1 master
  if {![dict exists $spare_ties $master $pin]} {
    error "patch: no tie for $master pin $pin"
  }
  return [$block findNet [spare_tie_net_name {*}$cluster [dict get $spare_ties $master $pin]]]
}

# The unused spare of a master nearest to a target point, released and with its inputs taken off
# its ties. A spare is unused while its inputs are on its own ties and its output is free.
proc take_spare {master x y target reason} {
  global spares taken changes
  set best ""
  foreach spare $spares {
    lassign $spare inst cluster
    if {[[$inst getMaster] getName] ne $master || $inst in $taken} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $cluster]
    }
  }
  if {$best eq ""} {
    error "patch: no spare $master left"
  }
  lassign $best distance inst cluster
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne [tie_net $cluster $master [[$iterm getMTerm] getName]]} {
      error "patch: spare $name is not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "patch: spare $name drives [$net getName]"
    }
  }
  lappend taken $inst
  lassign [centre $inst] cx cy
  puts "patch: spare $name at [um $cx] [um $cy], [um $distance] um from its target ($target)"
  $inst setDoNotTouch 0
  puts "patch: released $name"
  foreach iterm [input_iterms $inst] {
    $iterm disconnect
  }
  lappend changes [list used $name $master $reason]
  return $inst
}

proc rewire {inst connections} {
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  puts "patch: rewired [$inst getName]: [pin_list $connections]"
}

# A start cell that a spare replaces keeps its place: its output is cut and its inputs go to the
# ties of the cluster whose tielo is nearest, as the tie map ties a spare of its type.
proc cut {inst reason} {
  global spares changes
  lassign [centre $inst] x y
  set best ""
  foreach spare $spares {
    lassign $spare tie cluster
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} continue
    lassign [centre $tie] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  lassign $best distance cluster
  [$inst findITerm Y] disconnect
  set connections {}
  foreach iterm [input_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [tie_net $cluster [[$inst getMaster] getName] $pin]
    $iterm disconnect
    $iterm connect $net
    lappend connections $pin $net
  }
  puts "patch: cut [$inst getName] at [um $x] [um $y]: [pin_list $connections], [um $distance] um from the tie"
  lappend changes [list cut [$inst getName] [[$inst getMaster] getName] $reason]
}

# Each signal net's pins, to find the nets that the edits change.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Of a root net and its buffered copies, the one with a pin nearest to a point.
# A copy whose driver already has the Liberty fanout limit of 8 loads is passed over: in run 034
# the clamp select's nearest copy was place39995/X, which the new inverter took to 9.
proc nearest_copy {net x y} {
  set best ""
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front current]
    set loads [llength [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    foreach iterm [$current getITerms] {
      lassign [$iterm getAvgXY] found px py
      if {!$found || $loads >= 8} {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend front [[$inst findITerm X] getNet]
        }
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $current]
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  if {$best eq ""} {
    error "patch: every copy of [$net getName] already drives 8 loads"
  }
  lassign $best distance copy
  puts "patch: [$net getName] taken from [$copy getName], whose nearest pin is [um $distance] um away"
  return $copy
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# POSITION CHECK
# The clamp selects are the nets that every merged_q data input depends on and that drive the
# per-bit gates in front of the registers. A select is taken as a clamp only if, for every bit, any
# select at 1 fixes the register's next value and all selects at 0 let the merged bit through.
set merged {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend merged [root [data_net "u_position_calc.merged_q\[$bit\]"]]
}

set common ""
foreach net $merged {
  set names [dict keys [cone $net 3]]
  if {$common eq ""} {
    set common $names
  } else {
    set kept {}
    foreach name $common {
      if {$name in $names} {
        lappend kept $name
      }
    }
    set common $kept
  }
}

set selects {}
set local_gates [dict create]
foreach net $merged {
  set gates {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front current]
    set inst [driver_inst $current]
    if {$inst eq "" || ![combinational $inst]} continue
    set inputs [lmap iterm [input_iterms $inst] {root [$iterm getNet]}]
    set shared [lmap input $inputs {expr {[$input getName] in $common ? $input : [continue]}}]
    if {$current ne $net && ![llength $shared]} continue
    lappend gates $inst
    foreach input $inputs {
      if {[$input getName] in $common} {
        if {[$input getName] ni [lmap select $selects {$select getName}]} {
          lappend selects $input
        }
      } else {
        lappend front $input
      }
    }
  }
  dict set local_gates [$net getName] $gates
}
puts "patch: clamp selects [lmap select $selects {$select getName}]"
if {[llength $selects] < 1 || [llength $selects] > 4} {
  error "patch: [llength $selects] clamp selects found"
}

# A select may clamp at either level, since synthesis can build the overflow select inverted (an
# a21oi per bit whose A1 is the select, run 034). Each polarity is tried: at its inactive values
# every bit must pass its merged value, and any select away from it must fix the register's value.
set select_names [lmap select $selects {$select getName}]
set bit_leaves [dict create]
foreach net $merged {
  set leaves {}
  foreach inst [dict get $local_gates [$net getName]] {
    foreach iterm [input_iterms $inst] {
      set input [root [$iterm getNet]]
      set name [$input getName]
      if {$name ni $select_names && $name ni $leaves && [driver_inst $input] ni [dict get $local_gates [$net getName]]} {
        lappend leaves $name
      }
    }
  }
  dict set bit_leaves [$net getName] $leaves
}
set inactive ""
foreach polarity [assignments $select_names] {
  set fits 1
  foreach net $merged {
    foreach chosen [assignments $select_names] {
      set clamp 0
      dict for {name value} $chosen {
        if {$value != [dict get $polarity $name]} {
          set clamp 1
        }
      }
      set seen {}
      foreach rest [assignments [dict get $bit_leaves [$net getName]]] {
        set value [evaluate $net [dict merge $chosen $rest]]
        if {$value ni $seen} {
          lappend seen $value
        }
      }
      if {$clamp != ([llength $seen] == 1)} {
        set fits 0
        break
      }
    }
    if {!$fits} break
  }
  if {$fits} {
    set inactive $polarity
    break
  }
}
if {$inactive eq ""} {
  error "patch: the merged bits are not clamped by the OR of their selects at any polarity of $select_names"
}
puts "patch: clamp selects inactive at [dict values $inactive]"

# Flag: the old comparison and no clamp
set flag [register u_position_calc.consistent_q]
set flag_pin [$flag findITerm D]
set old_flag [$flag_pin getNet]
lassign [pin_xy $flag_pin] x y
set flag_cone [cone $old_flag 3]
foreach select $selects {
  if {[dict exists $flag_cone [$select getName]]} {
    error "patch: consistent_q already depends on the clamp select [$select getName]"
  }
}
set gate [dict get {1 sg13g2_inv_1 2 sg13g2_nor2_1 3 sg13g2_nor3_1 4 sg13g2_nor4_1} [llength $selects]]
set pins [dict get {1 {A} 2 {A B} 3 {A B C} 4 {A B C D}} [llength $selects]]
# The incremental global route gives guides to the nets that the edits below create or change.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set pins_before [net_pins]

# dont_touch on a tie net stops every connect to it and disconnect from it (ODB-0372, ODB-0373), so
# the tie nets are released for the edits and protected again after them.
set tie_nets {}
foreach cluster [spare_clusters $block] {
  lassign $cluster column row
  foreach side {lo hi} {
    set net [$block findNet [spare_tie_net_name $column $row $side]]
    if {$net eq "NULL"} {
      error "patch: no tie net [spare_tie_net_name $column $row $side]"
    }
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

set and [take_spare sg13g2_and2_1 $x $y "consistent_q D" "consistent_q is low for a clamped position"]
lassign [pin_xy [$and findITerm B]] x y
set nor [take_spare $gate $x $y "[$and getName] B" "clamp selects of merged_q into the consistency flag"]
lassign [centre $nor] x y
set connections {}
foreach pin $pins select $selects {
  set source [nearest_copy $select $x $y]
  if {[dict get $inactive [$select getName]]} {
    set inverter [take_spare sg13g2_inv_1 $x $y "[$nor getName] $pin" "clamp select [$select getName], active low"]
    set inverted [odb::dbNet_create $block u_position_calc.eco_clamp_$pin]
    rewire $inverter [list A $source Y $inverted]
    set source $inverted
  }
  lappend connections $pin $source
}
set unclamped [odb::dbNet_create $block u_position_calc.eco_unclamped]
rewire $nor [concat $connections Y $unclamped]
$flag_pin disconnect
set flag_input [odb::dbNet_create $block u_position_calc.eco_consistent]
rewire $and [list A $old_flag B $unclamped X $flag_input]
$flag_pin connect $flag_input

# IDENTIFICATION REGISTER
# Register address 0 reads ID_VALUE, whose bit 0 moves to bit 1. Result bits 0 and 1 are loaded
# into frame bits 8 and 9, which synthesis names after the table write data that they also drive.
# The address-0 decode is found by its function over the address registers, and its term in the
# bit-0 read mux by the gate that it forces.
set bit0 [root [data_net "u_ring_node.tab_wdata\[8\]"]]
set bit1 [root [data_net "u_ring_node.tab_wdata\[9\]"]]
set address {}
foreach bit {0 1 2 3} {
  lappend address [[[register "u_ring_node.tab_addr\[$bit\]"] findITerm Q] getNet]
}
set address_names [lsort [lmap net $address {[root $net] getName}]]

set cone0 [cone $bit0 12]
set cone1 [cone $bit1 12]
set decodes {}
dict for {name inst} $cone0 {
  if {$inst eq "" || ![combinational $inst]} continue
  set net [$block findNet $name]
  if {[support $net] ne $address_names} continue
  set zero 1
  foreach chosen [assignments $address_names] {
    set expected [expr {[lsearch [dict values $chosen] 1] < 0}]
    if {[evaluate $net $chosen] != $expected} {
      set zero 0
      break
    }
  }
  if {$zero} {
    lappend decodes $net
  }
}
if {[llength $decodes] != 1} {
  error "patch: [llength $decodes] address-0 decodes in the bit-0 read mux"
}
set decode [lindex $decodes 0]

# Value of a gate's output with one input pin fixed, or "" if the others still matter.
proc forced {inst pin fixed} {
  global functions
  lassign [dict get $functions [[$inst getMaster] getName]] output expression
  set others [lmap iterm [input_iterms $inst] {
    expr {[[$iterm getMTerm] getName] eq $pin ? [continue] : [[$iterm getMTerm] getName]}
  }]
  set seen {}
  foreach chosen [assignments $others] {
    array unset value
    array set value $chosen
    set value($pin) $fixed
    set result [expr $expression]
    if {$result ni $seen} {
      lappend seen $result
    }
  }
  return [expr {[llength $seen] == 1 ? [lindex $seen 0] : ""}]
}

set terms {}
foreach iterm [concat {*}[lmap copy [copies $decode] {$copy getITerms}]] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![combinational $inst] || [is_buffer $inst]} continue
  set output [[output_net $inst] getName]
  if {![dict exists $cone0 $output] || [dict exists $cone1 $output]} continue
  if {[forced $inst [[$iterm getMTerm] getName] 1] ne ""} {
    lappend terms [list $inst [[$iterm getMTerm] getName]]
  }
}
if {[llength $terms] != 1} {
  error "patch: [llength $terms] address-0 terms in the bit-0 read mux"
}
lassign [lindex $terms 0] term term_pin

# From the term, up through the gates that the decode still forces, to the gate that qualifies the
# register value with the register read select.
set inst $term
set pin $term_pin
set value 1
while {1} {
  set value [forced $inst $pin $value]
  if {$value eq ""} break
  set loads {}
  foreach iterm [concat {*}[lmap copy [copies [output_net $inst]] {$copy getITerms}]] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [combinational $load] && ![is_buffer $load] && [dict exists $cone0 [[output_net $load] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "patch: the address-0 term of the bit-0 read mux has [llength $loads] loads in the mux"
  }
  set qualifier_value $value
  set inst [[lindex $loads 0] getInst]
  set pin [[[lindex $loads 0] getMTerm] getName]
}
set qualifier $inst
set qualifier_pin $pin
if {$qualifier_value != 1} {
  error "patch: the address-0 term reaches the bit-0 read select inverted"
}

# Pins that a gate's pin is ANDed with: the read select sits beside a bit's value in one AND group.
# An o21ai ANDs the OR of A1 and A2 with B1.
proc and_partners {master pin} {
  set groups {
    {^sg13g2_(nand2|and2)_}        {{A B}}
    {^sg13g2_(a21oi|a21o)_}        {{A1 A2}}
    {^sg13g2_(a22oi|a221oi)_}      {{A1 A2} {B1 B2}}
  }
  foreach {pattern sets} $groups {
    if {![regexp $pattern $master]} continue
    foreach group $sets {
      if {$pin in $group} {
        return [lmap other $group {expr {$other eq $pin ? [continue] : $other}}]
      }
    }
    return {}
  }
  if {[regexp {^sg13g2_o21ai_} $master]} {
    return [expr {$pin eq "B1" ? {A1} : {B1}}]
  }
  return {}
}

set partners [and_partners [[$qualifier getMaster] getName] $qualifier_pin]
if {[llength $partners] != 1} {
  error "patch: bit-0 read select gate [$qualifier getName] ([[$qualifier getMaster] getName]) has no single pin beside $qualifier_pin"
}
set select [root [[$qualifier findITerm [lindex $partners 0]] getNet]]
puts "patch: address-0 decode [$decode getName], term [$term getName] pin $term_pin, read select [$select getName] at [$qualifier getName] [lindex $partners 0]"

# Bit 1: the gate of its mux on the same read select, whose value beside the select takes the decode.
# Synthesis may build the bit-1 mux on the select inverted: on the netlist of the stale acknowledge
# repair an inverter's buffered output is an OR-group pin of an o21ai. The value pin's level at
# address 0, where every register term of bit 1 is 0, gives its polarity: at 0 the pin carries the
# value and takes the decode by an OR, at 1 it carries it inverted and a multiplexer that the decode
# selects puts the low tie of its own cluster in its place.
proc select_loads {net} {
  global cone0 cone1
  set found {}
  foreach iterm [concat {*}[lmap copy [copies $net] {$copy getITerms}]] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![combinational $inst] || [is_buffer $inst]} continue
    set output [[output_net $inst] getName]
    if {[dict exists $cone1 $output] && ![dict exists $cone0 $output]} {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}
set qualifiers1 [select_loads $select]
if {[llength $qualifiers1] != 1} {
  error "patch: [llength $qualifiers1] read-select gates in the bit-1 read mux"
}
lassign [lindex $qualifiers1 0] qualifier1 select_pin1
set select_inverted 0
if {[string match sg13g2_inv_* [[$qualifier1 getMaster] getName]]} {
  set select_inverted 1
  set qualifiers1 [select_loads [output_net $qualifier1]]
  if {[llength $qualifiers1] != 1} {
    error "patch: [llength $qualifiers1] gates of the inverted read select [[output_net $qualifier1] getName] in the bit-1 read mux"
  }
  lassign [lindex $qualifiers1 0] qualifier1 select_pin1
  # The OR groups in which a 0 at the inverted select lets the partner through, inverted.
  set master1 [[$qualifier1 getMaster] getName]
  if {[regexp {^sg13g2_o21ai_} $master1] && $select_pin1 in {A1 A2}} {
    set partners1 [expr {$select_pin1 eq "A1" ? {A2} : {A1}}]
  } else {
    error "patch: inverted bit-1 read select at [$qualifier1 getName] ($master1) pin $select_pin1, which is in no OR group of two"
  }
} else {
  set partners1 [and_partners [[$qualifier1 getMaster] getName] $select_pin1]
}
if {[llength $partners1] != 1} {
  error "patch: bit-1 read select gate [$qualifier1 getName] ([[$qualifier1 getMaster] getName]) has no single pin beside $select_pin1"
}
set value_pin1 [$qualifier1 findITerm [lindex $partners1 0]]
set value1 [$value_pin1 getNet]
set at_zero {}
foreach net $address {
  dict set at_zero [[root $net] getName] 0
}
array unset level_memo
set level1 [evaluate3 $value1 $at_zero]
if {$level1 eq "x"} {
  error "patch: the bit-1 read value [$value1 getName] at [$qualifier1 getName] [lindex $partners1 0] is not fixed at address 0"
}
puts "patch: bit-1 read select at [$qualifier1 getName] $select_pin1[expr {$select_inverted ? ", inverted" : ""}], value at [lindex $partners1 0], $level1 at address 0"
if {$level1 == 0} {
  lassign [pin_xy $value_pin1] x y
  set or1 [take_spare sg13g2_or2_1 $x $y "[$qualifier1 getName] [lindex $partners1 0]" "bit-1 read value takes the address-0 decode"]
  lassign [centre $or1] x y
  set new_value1 [odb::dbNet_create $block u_ring_node.eco_id_bit1]
  $value_pin1 disconnect
  rewire $or1 [list A $value1 B [nearest_copy $decode $x $y] X $new_value1]
  $value_pin1 connect $new_value1
} else {
  lassign [pin_xy $value_pin1] x y
  set mux1 [take_spare sg13g2_mux2_1 $x $y "[$qualifier1 getName] [lindex $partners1 0]" \
    "inverted bit-1 read value is low at address 0"]
  lassign [centre $mux1] x y
  set cluster1 [lindex [lsearch -inline -index 0 $spares $mux1] 1]
  set low1 [$block findNet [spare_tie_net_name {*}$cluster1 lo]]
  set new_value1 [odb::dbNet_create $block u_ring_node.eco_id_bit1]
  $value_pin1 disconnect
  rewire $mux1 [list A0 $value1 A1 $low1 S [nearest_copy $decode $x $y] X $new_value1]
  $value_pin1 connect $new_value1
}

# Bit 0: the value that the address-0 term forces to 1 is masked by the decode.
set value_pin0 [$qualifier findITerm $qualifier_pin]
set value0 [$value_pin0 getNet]
lassign [pin_xy $value_pin0] x y
set and0 [take_spare sg13g2_and2_1 $x $y "[$qualifier getName] $qualifier_pin" "ID bit 0 is no longer set at address 0"]
lassign [centre $and0] x y
set not0 [take_spare sg13g2_inv_1 $x $y "[$and0 getName] B" "address-0 decode, inverted for the bit-0 mask"]
set decode_low [odb::dbNet_create $block u_ring_node.eco_id_not_zero]
rewire $not0 [list A [nearest_copy $decode $x $y] Y $decode_low]
set new_value0 [odb::dbNet_create $block u_ring_node.eco_id_bit0]
$value_pin0 disconnect
rewire $and0 [list A $value0 B $decode_low X $new_value0]
$value_pin0 connect $new_value0
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# CHANGED NETS AND TIES
# A tie cell whose net gains or loses pins counts as used.
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
foreach net $changed {
  if {$net ni $tie_nets} continue
  set before [dict get $pins_before [$net getName]]
  set after [dict get $pins_after [$net getName]]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  set tie [[$net getFirstOutput] getInst]
  set reason "tie net [$net getName] loses [llength $lost] pins, gains [llength $gained]"
  puts "patch: used tie [$tie getName]: $reason: lost [join $lost], gained [join $gained]"
  lappend changes [list used [$tie getName] [[$tie getMaster] getName] $reason]
}

# GUIDES
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "patch: net [$net getName] has no route guides"
  }
}

# RESULTS
set file [open $out/changes.txt w]
foreach change $changes {
  puts $file [join $change \t]
}
close $file
set names [lsort [lmap net $changed {$net getName}]]
set file [open $out/nets.txt w]
puts $file [join $names \n]
close $file
puts "patch: [llength $changes] cell changes, [llength $names] nets to route"
spare_check eco_patch [lmap change $changes {expr {[lindex $change 0] eq "used" ? [lindex $change 1] : [continue]}}]
write_db $out/creek.odb
