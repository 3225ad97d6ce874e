# Estimated load on every macro output and slew on every macro input against the macros' Liberty
# limits, reported with the margin left. Sourced by a stage after its parasitics are estimated.
proc macro_pin_limits {lib_files} {
  set limits {}
  foreach path $lib_files {
    set file [open $path]
    set group ""
    set depth 0
    foreach line [split [read $file] \n] {
      if {$depth == 2 && [regexp {^\s*(pin|bus)\s*\(\s*"?([A-Za-z_0-9]+)} $line -> kind name]} {
        set group $name
        dict set limits $group {}
      }
      if {$group ne "" && [regexp {^\s*(direction|max_transition|max_capacitance)\s*:\s*"?([A-Za-z0-9.]+)"?} $line -> key value]} {
        dict set limits $group $key $value
      }
      incr depth [regexp -all "\{" $line]
      incr depth -[regexp -all "\}" $line]
      if {$depth < 2} {
        set group ""
      }
    }
    close $file
  }
  return $limits
}

proc report_macro_pins {lib_files scene path} {
  set limits [macro_pin_limits $lib_files]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name [[$iterm getMTerm] getName]
      set base [regsub {\[.*} $name ""]
      if {![dict exists $limits $base direction]} {
        error "macro_pins: no Liberty entry for $name of [[$inst getMaster] getName]"
      }
      set pin "[$inst getName]/$name"
      if {[dict get $limits $base direction] eq "output"} {
        if {![dict exists $limits $base max_capacitance]} continue
        set value [expr {[sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene $scene] max] * 1e12}]
        set limit [dict get $limits $base max_capacitance]
        lappend rows [list $pin load_pf $value $limit]
      } else {
        if {![dict exists $limits $base max_transition]} continue
        set value [get_property [get_pins $pin] slew_max]
        set limit [dict get $limits $base max_transition]
        lappend rows [list $pin slew_ns $value $limit]
      }
    }
  }
  if {![llength $rows]} {
    error "macro_pins: no macro pin found"
  }
  set over 0
  set file [open $path w]
  puts $file [format "%-58s %-8s %8s %8s %7s" pin quantity value limit margin]
  foreach row [lsort -real -index 0 -command {apply {{a b} {expr {$a < $b ? -1 : $a > $b}}}} \
      [lmap row $rows {list [expr {1.0 - [lindex $row 2] / [lindex $row 3]}] {*}$row}]] {
    lassign $row margin pin quantity value limit
    puts $file [format "%-58s %-8s %8.4f %8.4f %6.1f%%" $pin $quantity $value $limit [expr {100 * $margin}]]
    if {$value > $limit} {
      incr over
    }
  }
  close $file
  puts [format "macro pins: %d checked, %d over their limit, worst margin %s" [llength $rows] $over \
    [lindex [split [lindex [split [exec head -2 $path] \n] 1]] end]]
  return $over
}
