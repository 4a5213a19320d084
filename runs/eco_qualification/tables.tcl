# Tables and checks of one qualification case
# Usage: tclsh tables.tcl CASE SOURCE_FOLDER CASE_FOLDER

lassign $argv case source_folder case_folder
set folder $case_folder/qualification
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set fh [open $file]
  set lines [split [string trim [read $fh]] \n]
  close $fh
  return $lines
}

# Timing: label mode corner check WNS TNS
set timing [dict create]
foreach {label file} [list source $source_folder/source_timing.txt planted $folder/planted_timing.txt \
    eco $folder/eco_timing.txt] {
  foreach line [read_lines $file] {
    lassign $line label mode corner kind wns tns
    dict set timing $label $mode $corner $kind [list $wns $tns]
  }
}
foreach label {source planted} {
  check [dict exists $timing $label] "timing of the $label database was read"
}
set have_eco [dict exists $timing eco]
check $have_eco "timing of the database that the eco stage left was read"

proc value {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

# Clock nets: name rule total (layer length)...
proc clock_table {file} {
  set table [dict create]
  foreach line [read_lines $file] {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  return $table
}
set source_clocks [clock_table $source_folder/source_clocks.txt]
set planted_clocks [clock_table $folder/planted_clocks.txt]
set eco_clocks [clock_table $folder/eco_clocks.txt]

proc layer_length {entry layers} {
  set sum 0.0
  foreach {layer length} [lrange $entry 2 end] {
    if {$layer in $layers} {
      set sum [expr {$sum + $length}]
    }
  }
  return $sum
}

proc same_wires {first second} {
  if {[llength $first] != [llength $second] || [lindex $first 0] ne [lindex $second 0]} {
    return 0
  }
  foreach a [lrange $first 1 end] b [lrange $second 1 end] {
    if {[string is double -strict $a] ? abs($a - $b) > 0.005 : $a ne $b} {
      return 0
    }
  }
  return 1
}

set planted_differing [lmap name [dict keys $source_clocks] {
  expr {[dict exists $planted_clocks $name] && [same_wires [dict get $source_clocks $name] [dict get $planted_clocks $name]]
    ? [continue] : $name}
}]
check {[dict size $planted_clocks] == [dict size $source_clocks] && [llength $planted_differing] == 0} \
  "the planting left the [dict size $source_clocks] clock nets as they were"

set differing {}
set missing {}
foreach name [dict keys $source_clocks] {
  if {![dict exists $eco_clocks $name]} {
    lappend missing $name
  } elseif {![same_wires [dict get $source_clocks $name] [dict get $eco_clocks $name]]} {
    lappend differing $name
  }
}
set added [lmap name [dict keys $eco_clocks] {expr {[dict exists $source_clocks $name] ? [continue] : $name}}]
if {$have_eco} {
  check {[dict size $source_clocks] > 0} "clock nets of the source database were read"
  # The stage keeps the trunk wires. Leaf clock nets may be routed again
  # beside a change, and are listed without failing.
  set trunk_count 0
  dict for {name entry} $source_clocks {
    if {[lindex $entry 0] ne "default"} {
      incr trunk_count
    }
  }
  set changed_trunks 0
  foreach name $differing {
    if {[lindex [dict get $source_clocks $name] 0] eq "default"} {
      puts "NOTE leaf clock net $name: [dict get $source_clocks $name] before, [dict get $eco_clocks $name] after the eco stage"
    } else {
      incr changed_trunks
      check 0 "clock net $name: [dict get $source_clocks $name] before, [dict get $eco_clocks $name] after the eco stage"
    }
  }
  foreach name $missing {
    check 0 "clock net $name is gone after the eco stage"
  }
  foreach name $added {
    check 0 "clock net $name is new after the eco stage"
  }
  check {$changed_trunks + [llength $missing] + [llength $added] == 0} \
    "$trunk_count clock trunk nets keep their layers and lengths"
}

# Changed clock nets, one a line
set fh [open $folder/clock_changes.txt w]
puts $fh "# Made by tables.tcl: clock nets whose wires differ after the eco stage"
puts $fh "# net rule length_before length_after metal4_5_before metal4_5_after vias_before vias_after"
foreach name [concat $differing $added] {
  set before [expr {[dict exists $source_clocks $name] ? [dict get $source_clocks $name] : {- - - - -}}]
  set after [dict get $eco_clocks $name]
  set lengths {}
  foreach entry [list $before $after] {
    if {[string is double -strict [lindex $entry 1]]} {
      lappend lengths [lindex $entry 1] [format %.2f [layer_length $entry {Metal4 Metal5}]] [lindex $entry 3]
    } else {
      lappend lengths - - -
    }
  }
  lassign $lengths length_before trunk_before vias_before length_after trunk_after vias_after
  puts $fh "$name [lindex $after 0] $length_before $length_after $trunk_before $trunk_after $vias_before $vias_after"
}
close $fh

# Clock wiring by rule
set trunk_layers {Metal4 Metal5}
set classes [dict create]
foreach {label table} [list source $source_clocks eco $eco_clocks] {
  dict for {name entry} $table {
    set rule [lindex $entry 0]
    if {[lindex $entry 1] eq "unwired"} {
      dict incr classes "$label $rule unwired"
      continue
    }
    dict incr classes "$label $rule nets"
    dict set classes "$label $rule length" [expr {[value $classes "$label $rule length" 0.0] + [lindex $entry 1]}]
    dict set classes "$label $rule trunk" [expr {[value $classes "$label $rule trunk" 0.0] + [layer_length $entry $trunk_layers]}]
  }
}

# Eco stage figures
set summary [read_lines $case_folder/reports/eco.txt]
set exit_status [lindex [read_lines $folder/eco_exit.txt] 0]
set eco_time ""
foreach line [read_lines $case_folder/logs/times.txt] {
  if {[regexp {^6_eco: (\d+) s} $line -> seconds]} {
    set eco_time $seconds
  }
}
set route [dict create]
foreach line [read_lines $folder/eco_route.txt] {
  dict set route {*}$line
}
set drvs ""
set antennas ""
set unrouted ""
set open_count ""
foreach line $summary {
  regexp {^Detailed route violations: (\d+), unrouted nets: (\d+), antenna violations: (\d+)} $line -> drvs unrouted antennas
  regexp {^Open nets: (\d+)} $line -> open_count
}
set changes [read_lines $folder/changes.txt]

if {$case ne "beyond"} {
  check {$exit_status eq "0"} "the eco stage exited with status $exit_status"
  check {$drvs eq "0"} "detailed route violations after the eco stage: $drvs"
  check {$unrouted eq "0"} "unrouted nets after the eco stage: $unrouted"
  check {$open_count eq "0"} "open nets after the eco stage: $open_count"
  check {$antennas eq "0"} "antenna violations after the eco stage: $antennas"
  if {$have_eco} {
    check {[dict get $route antenna_violations] == 0} "antenna violations on a fresh check: [dict get $route antenna_violations]"
    check {[dict get $route unrouted_nets] == 0} "unrouted nets on a fresh check: [dict get $route unrouted_nets]"
    dict for {mode corners} [dict get $timing eco] {
      dict for {corner kinds} $corners {
        dict for {kind figures} $kinds {
          check {[lindex $figures 0] >= 0} "$kind at $corner in $mode mode after the eco stage: WNS [lindex $figures 0] ns"
        }
      }
    }
  }
}

# Record
set out [open $folder/results.rst w]
puts $out "Case $case"
puts $out [string repeat = [string length "Case $case"]]
puts $out ""
puts $out "Made by tables.tcl from the case folder $case_folder."
puts $out ""
puts $out "Planted changes:"
puts $out ""
puts $out ".. code-block:: text"
puts $out ""
foreach line $changes {
  puts $out "   $line"
}
puts $out ""
puts $out "Timing, WNS and TNS in ns, on the flow's extraction:"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {mode corner check "routed WNS" "routed TNS" "planted WNS" "planted TNS" "after eco WNS" "after eco TNS"} {
  puts $out [expr {$heading eq "mode" ? "   * - $heading" : "     - $heading"}]
}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    foreach kind {setup hold} {
      puts $out "   * - $mode"
      puts $out "     - $corner"
      puts $out "     - $kind"
      foreach label {source planted eco} {
        if {[dict exists $timing $label $mode $corner $kind]} {
          lassign [dict get $timing $label $mode $corner $kind] wns tns
        } else {
          lassign {- -} wns tns
        }
        puts $out "     - $wns"
        puts $out "     - $tns"
      }
    }
  }
}
puts $out ""
puts $out "Clock nets by routing rule, lengths in um:"
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - rule"
puts $out "     - database"
puts $out "     - nets"
puts $out "     - length"
puts $out "     - on Metal4 and Metal5"
foreach rule {clock_wide clock_trunk default} {
  foreach label {source eco} {
    puts $out "   * - $rule"
    puts $out "     - [expr {$label eq "source" ? "routed" : "after eco"}]"
    puts $out "     - [value $classes "$label $rule nets" 0]"
    puts $out "     - [format %.2f [value $classes "$label $rule length" 0.0]]"
    puts $out "     - [format %.2f [value $classes "$label $rule trunk" 0.0]]"
  }
}
puts $out ""
puts $out "Clock nets whose layers or lengths changed: [llength $differing], gone: [llength $missing], new: [llength $added]."
puts $out ""
puts $out "Eco stage: exit status $exit_status, [expr {$eco_time eq "" ? "no time recorded" : "$eco_time s"}]."
puts $out ""
puts $out ".. code-block:: text"
puts $out ""
foreach line $summary {
  puts $out "   $line"
}
puts $out ""
close $out

puts "[expr {$failures ? "FAIL" : "PASS"}] $case: $failures failed"
exit [expr {$failures > 0}]
