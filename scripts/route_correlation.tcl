# Global-route estimate against extraction on one routed netlist

source $::env(FLOW_DIR)/common.tcl

set database $::env(CORRELATION_DB)
set spef $::env(CORRELATION_SPEF)
set report $::env(CORRELATION_REPORT)
set path_count $::env(CORRELATION_PATHS)
if {![file isfile $database]} {
  fail "no database $database"
}
if {![file isfile $spef]} {
  fail "no SPEF $spef"
}
file mkdir [file dirname $report]
set report_file [open $report w]

proc line {text} {
  puts $text
  puts $::report_file $text
  flush $::report_file
}

read_libraries
read_db $database
set ::clock_tree_built 1
read_design_constraints
set_parasitics
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set layers {Metal2 Metal3 Metal4 Metal5}

# Global routes
# The routed database keeps the guides of the global route stage, and the
# router turns them back into routes between tile centres. A fresh
# global_route skips every net that already has wires.
if {![grt::have_routes]} {
  fail "$database holds no global routes"
}
estimate_parasitics -global_routing
set segments_file [file rootname $report]_segments.txt
write_global_route_segments $segments_file

# Global-route length by net and layer, from the routes' segments
set fh [open $segments_file]
set net ""
set segment_count 0
set global_length [dict create]
foreach text [split [read $fh] \n] {
  if {$text eq "" || $text eq "("} {
    continue
  }
  if {$text eq ")"} {
    set net ""
  } elseif {$net eq ""} {
    set net $text
  } elseif {[regexp {^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$} $text -> x1 y1 layer1 x2 y2 layer2]} {
    incr segment_count
    if {$layer1 eq $layer2} {
      dict update global_length $net lengths {
        dict incr lengths $layer1 [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
    }
  } else {
    fail "unreadable line in $segments_file: $text"
  }
}
close $fh
if {$segment_count == 0} {
  fail "no global route segments in $segments_file"
}

proc global_um {net layer} {
  if {[dict exists $::global_length $net $layer]} {
    return [ord::dbu_to_microns [dict get $::global_length $net $layer]]
  }
  return 0.0
}

proc wire_ff {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    fail "no timing net for $name"
  }
  expr {[$net wire_capacitance $::slow max] * 1e15}
}

proc unit_ff {layer} {
  expr {[est::layer_capacitance [[ord::get_db_tech] findLayer $layer] $::slow] * 1e9}
}

proc ratio {numerator denominator} {
  if {$denominator > 0} {
    return [format %.2f [expr {$numerator / $denominator}]]
  }
  return "-"
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Routed length by net and layer, from the router's report in a file
# The log shows only the first thousand reports of a kind.
set nets [signal_nets]
set lengths_file [file rootname $report]_routed.csv
grt::create_wl_report_file $lengths_file 1
utl::redirectStringBegin
foreach net $nets {
  grt::report_net_wire_length $net 0 1 1 $lengths_file
}
utl::redirectStringEnd
set fh [open $lengths_file]
set header [split [string trim [gets $fh]]]
if {[lrange $header 0 2] ne {tool net total_wl}} {
  fail "unexpected header in $lengths_file: $header"
}
set routed_length [dict create]
while {[gets $fh text] >= 0} {
  set fields [split [string trim $text]]
  if {[llength $fields] != [llength $header] || [lindex $fields 0] ne "drt:"} {
    fail "unreadable line in $lengths_file: $text"
  }
  set lengths [dict create total [lindex $fields 2]]
  foreach column [lrange $header 5 end] value [lrange $fields 5 end] {
    dict set lengths [string map {_wl ""} $column] $value
  }
  dict set routed_length [lindex $fields 1] $lengths
}
close $fh
if {[dict size $routed_length] != [llength $nets]} {
  fail "$lengths_file holds [dict size $routed_length] of [llength $nets] routed nets"
}

proc routed_um {net {layer total}} {
  set lengths [dict get $::routed_length [$net getName]]
  if {[dict exists $lengths $layer]} {
    return [dict get $lengths $layer]
  }
  return 0.0
}

line "Database: $database"
line "Extraction: $spef"
line [format "Layer capacitance at the slow corner (fF/um): %s" \
  [join [lmap layer $layers {format "%s %.4f" $layer [unit_ff $layer]}] {, }]]

# Worst paths on the estimate
set setup_estimate [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set paths {}
set worst [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 [expr {$path_count - 1}]] {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net ne ""} {
        set name [[sta::sta_to_db_net $sta_net] getName]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend paths [list $endpoint [get_property $path slack] $names]
}
if {[llength $paths] == 0} {
  fail "no setup path at the slow corner"
}
set path_nets [lsort -unique [concat {*}[lmap path $paths {lindex $path 2}]]]
foreach name $path_nets {
  set estimate_ff($name) [wire_ff $name]
}
foreach net $nets {
  set estimate_all([$net getName]) [wire_ff [$net getName]]
}

# Extracted parasitics at the slow corner
# A SPEF of another netlist names nets that this one lacks, and the reader
# only warns about it.
utl::redirectStringBegin
set failed [catch {read_spef -corner slow $spef} message]
set log [utl::redirectStringEnd]
if {$failed} {
  fail "reading $spef: $message"
}
set unknown [regexp -all -line -inline {^.*(?:WARNING|ERROR) STA-\d+.*$} $log]
if {[llength $unknown] > 0} {
  fail "$spef does not match the database:\n[join [lrange $unknown 0 9] \n]"
}

# Drivers without parasitics
# The spare cells' outputs drive nets without loads, which have no wire and
# count as unannotated. Any other driver without extracted parasitics fails
# the report.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
  fail "no parasitic annotation count"
}
set open_outputs 0
set missing {}
foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $log] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    fail "no pin $name in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {$open_outputs + [llength $missing] != $unannotated} {
  fail "read $open_outputs open outputs and [llength $missing] other drivers of $unannotated unannotated"
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers have no extracted parasitics: [join [lrange $missing 0 9] {, }]"
}
set setup_extracted [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
line "Drivers without loads (no parasitics): $open_outputs"

line [format "Setup at slow WNS: global-route estimate %.3f ns, extracted %.3f ns, difference %.3f ns" \
  $setup_estimate $setup_extracted [expr {$setup_extracted - $setup_estimate}]]

# Block totals
foreach layer $layers {
  set global_total($layer) 0.0
  set routed_total($layer) 0.0
  foreach net $nets {
    set global_total($layer) [expr {$global_total($layer) + [global_um [$net getName] $layer]}]
    set routed_total($layer) [expr {$routed_total($layer) + [routed_um $net $layer]}]
  }
}
line ""
line "Signal wire by layer, global route against routed"
line [format "%-8s %14s %14s %7s" layer "global (um)" "routed (um)" ratio]
foreach layer $layers {
  line [format "%-8s %14.0f %14.0f %7s" $layer $global_total($layer) $routed_total($layer) \
    [ratio $global_total($layer) $routed_total($layer)]]
}

# Signal nets by routed length
set classes {20 50 100 200 500 1e9}
foreach bound $classes {
  set class_count($bound) 0
  set class_estimate($bound) 0.0
  set class_extracted($bound) 0.0
  set class_segments($bound) 0.0
}
foreach net $nets {
  set name [$net getName]
  set length [routed_um $net]
  foreach bound $classes {
    if {$length < $bound} {
      break
    }
  }
  incr class_count($bound)
  set class_estimate($bound) [expr {$class_estimate($bound) + $estimate_all($name)}]
  set class_extracted($bound) [expr {$class_extracted($bound) + [wire_ff $name]}]
  foreach layer $layers {
    set class_segments($bound) [expr {$class_segments($bound) + [global_um $name $layer] * [unit_ff $layer]}]
  }
}
line ""
line "Signal net wire capacitance by routed length, slow corner"
line "The estimate's segments are its global-route length by layer times the unit capacitance."
line [format "%-14s %8s %14s %14s %14s %7s" "routed (um)" nets "estimate (pF)" "segments (pF)" "extracted (pF)" ratio]
set lower 0
foreach bound $classes {
  if {$class_count($bound) == 0} {
    set lower $bound
    continue
  }
  set estimate $class_estimate($bound)
  set extracted $class_extracted($bound)
  line [format "%-14s %8d %14.3f %14.3f %14.3f %7s" \
    [expr {$bound > 1e8 ? "$lower and over" : "$lower to $bound"}] $class_count($bound) \
    [expr {$estimate / 1e3}] [expr {$class_segments($bound) / 1e3}] [expr {$extracted / 1e3}] \
    [ratio $estimate $extracted]]
  set lower $bound
}

# Worst paths, net by net
# The estimate of a layer is its global-route length times the layer's unit
# capacitance. The rest of the estimate joins each pin to its tile centre.
# The SPEF holds no layers, so the extracted figure is the net's whole wire.
line ""
line "Worst $path_count setup paths of the estimate, wire capacitance in fF at the slow corner"
foreach path $paths {
  lassign $path endpoint slack names
  set extracted_path [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint -group_path_count 1] 0]
  if {$extracted_path eq ""} {
    fail "no extracted setup path to $endpoint"
  }
  line ""
  line [format "Endpoint %s: slack estimate %.3f ns, extracted %.3f ns" $endpoint $slack \
    [get_property $extracted_path slack]]
  line [format "  %-40s %8s %8s  %s" net estimate extracted "by layer: global um / routed um / estimate fF"]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name in the database"
    }
    set layer_sum 0.0
    set fields {}
    foreach layer $layers {
      set global [global_um $name $layer]
      set routed_layer [routed_um $net $layer]
      if {$global == 0 && $routed_layer == 0} {
        continue
      }
      set layer_ff [expr {$global * [unit_ff $layer]}]
      set layer_sum [expr {$layer_sum + $layer_ff}]
      lappend fields [format "%s %.1f/%.1f/%.2f" $layer $global $routed_layer $layer_ff]
    }
    lappend fields [format "rest %.2f" [expr {$estimate_ff($name) - $layer_sum}]]
    line [format "  %-40s %8.2f %8.2f  %s" $name $estimate_ff($name) [wire_ff $name] [join $fields {, }]]
  }
}
close $report_file
