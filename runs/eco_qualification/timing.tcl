# Procedures shared by the planting and report scripts

# Extraction in a session of its own, as the eco stage does it
proc extract_db {db folder} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_DIR) $folder
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
}

# Nets without wires keep the placement estimate under the extraction.
proc read_extraction {folder} {
  estimate_parasitics -placement
  foreach scene {slow typ fast} {
    read_spef -corner $scene $folder/$scene.spef
  }
}

# Worst and total slack at every corner of both modes
# The functional constraints are the ones that the caller read before the
# parasitics, as the eco stage reads them. The port budgets take their
# reference register when the constraints are read, and a second functional
# read over the extraction moved the worst setup path of run 13 by 0.04 ns,
# so the shift constraints come last and stay loaded.
proc slack_table {file label} {
  set fh [open $file w]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_design_constraints $::env(SDC_SHIFT)
    }
    foreach scene {slow typ fast} {
      set sta_scene [sta::find_scene $scene]
      foreach {check min_max} {setup max hold min} {
        set line [format "%s %s %s %s %.3f %.3f" $label $mode $scene $check \
          [sta::time_sta_ui [sta::worst_slack_scene $sta_scene $min_max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $sta_scene $min_max]]]
        puts $fh $line
        puts $line
      }
    }
  }
  close $fh
}

# Rule, length on each layer and via count of each clock net, from its
# detailed route
# The lengths come from the router's table file, since the log stops
# printing a message after its thousandth repeat.
proc clock_wires {file} {
  set rules [dict create]
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    dict set rules [$net getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  report_wire_length -net $routed -detailed_route -verbose -file $file.csv
  set fh [open $file.csv]
  set header [split [string trim [gets $fh]]]
  set lines [split [string trim [read $fh]] \n]
  close $fh
  set layers [lmap column [lrange $header 5 end] {string map {_wl ""} $column}]
  set out [open $file w]
  foreach line $lines {
    set fields [lrange [split [string trim $line]] 1 end]
    lassign $fields name total pins vias
    set entry "$name [dict get $rules $name] $total vias $vias"
    foreach layer $layers length [lrange $fields 4 end] {
      append entry " $layer $length"
    }
    puts $out $entry
    dict unset rules $name
  }
  dict for {name rule} $rules {
    puts $out "$name $rule unwired"
  }
  close $out
}
