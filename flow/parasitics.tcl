# EXTRACTION
# One nominal extraction gives both timing corners. As at sign-off, the slow corner takes the
# capacitance 12% up and the fast corner 12% down, the spread of the kit's other rule sets. Cut
# resistances go back to the technology LEF's first, since the platform's setRC.tcl lowers them in
# the database for the placement estimate.
proc write_corner_spefs {out} {
  global platform_dir tech_lef
  set tech [ord::get_db_tech]
  set file [open $tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  close $file

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $out/creek_nominal.spef

  set file [open $out/creek_nominal.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out/creek_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
}

# With one corner named, the session has that corner alone and its file is read without -corner.
# Extraction drops the router's patches, so a session that routes again extracts in a child session
# instead (flow/extract.tcl).
proc extract_corners {out {only ""}} {
  write_corner_spefs $out
  read_corner_spefs $out $only
}

proc read_corner_spefs {out {only ""}} {
  foreach corner {slow fast} {
    if {$only ne "" && $corner ne $only} continue
    if {$only ne ""} {
      read_spef $out/creek_$corner.spef
    } else {
      read_spef -corner $corner $out/creek_$corner.spef
    }
  }
}
