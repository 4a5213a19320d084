# Figures of the integration notes, from one run's build folder and its sign-off output

source $::env(FLOW_DIR)/common.tcl

proc fail_report {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail_report "$path is missing"
  }
  return $path
}

proc read_lines {path} {
  set fh [open [need_file $path]]
  set lines [split [read -nonewline $fh] \n]
  close $fh
  return $lines
}

set database $build/6_final.odb
need_file $database
set database_stamp "[file normalize $database] [file size $database] [file mtime $database]"
set handoff_work $::env(HANDOFF_WORK)
file mkdir $handoff_work

# Port groups
# Label, direction, name patterns, and whether hold is timed at all. The
# resets are bounded by set_max_delay alone, with hold cut.
set port_groups {
  {w_*}           input  {w_*}           hold
  {n_pulse_start} input  {n_pulse_start} hold
  {e_*}           output {e_*}           hold
  {n_reg_* in}    input  {n_reg_*}       hold
  {n_reg_* out}   output {n_reg_*}       hold
  {scan_in}       input  {scan_in*}      hold
  {scan_out}      output {scan_out*}     hold
  {rst_*}         input  {rst_*}         none
}

proc port_group {port direction} {
  foreach {label group_direction patterns hold} $::port_groups {
    if {$group_direction ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $label
      }
    }
  }
  return ""
}

# Clock session of one corner
# The final database with that corner's parasitics alone, timed with the
# functional constraints and propagated clocks. It writes each register's
# clock arrival and the worst slack of each port group for the report session.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  source $::env(FLOW_DIR)/views.tcl
  need_file $build/views/aligner_$corner.spef
  read_final_design $corner
  set ::clock_tree_built 1
  read_design_constraints
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  set macro_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_cells [$master getName]
      }
    }
  }

  # Early and late arrival of the rising clock edge at a clock pin
  proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set found ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\d+ \S+ \^(min|max) (\S+) ([v^]) \(clock (\S+)\)} $tag -> tag_side name edge mode]
            || $tag_side ne $side} {
          fail_report "unparsed clock arrival at [get_full_name $pin]: $tag"
        }
        if {$name ne $clock || $edge ne "^"} {
          continue
        }
        if {$mode ne "prop"} {
          fail_report "$clock is not propagated at [get_full_name $pin]"
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
          set found $time
        }
      }
      $paths finish
      if {$found eq ""} {
        fail_report "no $side arrival of $clock at [get_full_name $pin]"
      }
      lappend times $found
    }
    return $times
  }

  set lines [list "database $database_stamp" "corner $corner"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      lassign [clock_arrival $pin $clock_name] early late
      if {[get_name [[$pin instance] cell]] in $macro_cells} {
        lappend lines [join [list macro $clock_name [get_full_name $pin] $early $late] \t]
      } else {
        lappend lines [join [list flop $clock_name [get_full_name $pin] $early $late \
          [get_property $pin slew_max]] \t]
      }
    }
  }

  # Worst slack of each port group, for comparison with sign-off's endpoint lines
  foreach {label direction patterns hold} $port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      fail_report "port group $label matches no $direction port"
    }
    set sides [expr {$hold eq "hold" ? {max min} : {max}}]
    foreach side $sides {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst ""
      foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$worst eq ""} {
        fail_report "port group $label has no timed $side path"
      }
      lappend lines [join [list port $label $side {*}$worst] \t]
    }
  }
  lappend lines [join [list worst max [sta::time_sta_ui [sta::worst_slack_cmd max]]] \t]
  lappend lines [join [list worst min [sta::time_sta_ui [sta::worst_slack_cmd min]]] \t]
  lappend lines end

  set out [open $handoff_work/clocks_$corner.tsv w]
  puts $out [join $lines \n]
  close $out
  puts "handoff_figures: clock arrivals of $corner in $handoff_work/clocks_$corner.tsv"
  exit 0
}

# Report session
set report $::env(HANDOFF_REPORT)
set signoff $::env(HANDOFF_SIGNOFF)
set corners {slow typ fast}
set modes {func shift}
set text {}

proc out {{line ""}} {
  lappend ::text $line
}

proc grouped {number} {
  set whole [format %.0f $number]
  while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $whole
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

# Database units to um, for sums beyond an integer's range too
proc length_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
  format %.2f [length_um $value]
}

# Sign-off's report
# A short Python step flattens the JSON into tab-separated lines.
set flatten {
import json, sys
report = json.load(open(sys.argv[1]))
def clean(text):
    return " ".join(str(text).split())
print("verdict", clean(report["verdict"]), sep="\t")
print("version", clean(report["version"]), sep="\t")
for name, value in report["figures"].items():
    print("figure", name, value, sep="\t")
for check, entry in report["checks"].items():
    print("check", check, entry["status"], sep="\t")
    for item in entry["items"]:
        print("item", check, item["name"], item["status"], clean(item["text"]), sep="\t")
    for note in entry["notes"]:
        print("note", check, clean(note), sep="\t")
for path, digest in report["inputs"].items():
    print("input", path, digest, sep="\t")
}
need_file $signoff/report.json
if {[catch {exec python3 -c $flatten $signoff/report.json} flat]} {
  fail_report "$signoff/report.json could not be read: $flat"
}
set figures {}
set items {}
set notes {}
set checks {}
set inputs {}
foreach line [split $flat \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    verdict { set verdict [lindex $fields 1] }
    version { set version [lindex $fields 1] }
    figure { dict set figures [lindex $fields 1] [lindex $fields 2] }
    check { dict set checks [lindex $fields 1] [lindex $fields 2] }
    item { dict set items [lindex $fields 1]/[lindex $fields 2] [lrange $fields 3 4] }
    note { dict lappend notes [lindex $fields 1] [lindex $fields 2] }
    input { dict set inputs [lindex $fields 1] [lindex $fields 2] }
    default { fail_report "unparsed line of $signoff/report.json: $line" }
  }
}

proc figure {name} {
  if {![dict exists $::figures $name]} {
    fail_report "sign-off's report has no figure $name"
  }
  set value [dict get $::figures $name]
  if {![string is double -strict $value]} {
    fail_report "sign-off's figure $name is not a number: $value"
  }
  return $value
}

proc item_text {name} {
  if {![dict exists $::items $name]} {
    fail_report "sign-off's report has no item $name"
  }
  lindex [dict get $::items $name] 1
}

proc check_notes {check} {
  if {![dict exists $::checks $check]} {
    fail_report "sign-off's report has no check $check"
  }
  expr {[dict exists $::notes $check] ? [dict get $::notes $check] : {}}
}

# Sign-off's timing
# One sta.tsv per mode and corner. Lines of a kind that the report does not
# use are only checked for their kind. The end line marks a complete file.
set known_kinds {call cell cell_arc clock diode end loaded macro_pin nearest port reference register sdc sink slack width worst}
set known_constraints {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
  set_driving_cell set_load set_max_delay set_false_path set_case_analysis set_timing_derate}
set setup_roles {setup recovery {output setup}}
set hold_roles {hold removal {output hold}}

proc read_timing {mode corner path} {
  set lines [read_lines $path]
  if {[lindex $lines end] ne "end"} {
    fail_report "$path has no end line"
  }
  set number 0
  foreach line $lines {
    incr number
    set kind [string range $line 0 [expr {[string first \t $line] - 1}]]
    if {$kind eq "" && $line eq "end"} {
      set kind end
    }
    if {$kind ni $::known_kinds} {
      fail_report "unparsed line $number of $path: [string range $line 0 80]"
    }
    switch -- $kind {
      sdc {
        set words [lrange [split $line \t] 1 end]
        set command [lindex $words 0]
        if {$command ni $::known_constraints} {
          fail_report "unparsed constraint on line $number of $path: $line"
        }
        lappend ::constraints($mode,$corner) $words
      }
      slack {
        set fields [split $line \t]
        lassign [lrange $fields 1 end] side role is_port slack end start
        if {[llength $fields] != 7 || $side ni {max min} || $is_port ni {0 1}
            || ![string is double -strict $slack] || $role ni [concat $::setup_roles $::hold_roles]} {
          fail_report "unparsed slack on line $number of $path: $line"
        }
        set entry [list $slack $role $start $end]
        if {![info exists ::worst_path($mode,$corner,$side)] || $slack < [lindex $::worst_path($mode,$corner,$side) 0]} {
          set ::worst_path($mode,$corner,$side) $entry
        }
        set group ""
        if {$role in {{output setup} {output hold}}} {
          if {$is_port} {
            set group [port_group [regsub {\[\d+\]$} $end {}] output]
          }
        } elseif {[string first / $start] < 0} {
          set group [port_group [regsub {\[\d+\]$} $start {}] input]
          if {$group eq ""} {
            fail_report "path from $start on line $number of $path starts at a port of no group"
          }
        }
        if {$group ne ""} {
          set key $mode,$corner,$group,$side
          if {![info exists ::port_slack($key)] || $slack < [lindex $::port_slack($key) 0]} {
            set ::port_slack($key) $entry
          }
        }
      }
      worst {
        set fields [split $line \t]
        if {[llength $fields] != 3 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 2]]} {
          fail_report "unparsed worst slack on line $number of $path: $line"
        }
        set ::worst_line($mode,$corner,[lindex $fields 1]) [lindex $fields 2]
      }
      sink {
        lassign [split $line \t] -> clock pin time
        if {![string is double -strict $time]} {
          fail_report "unparsed clock arrival on line $number of $path: $line"
        }
        lappend ::signoff_sinks($mode,$corner,$clock) $time
      }
      register {
        set fields [split $line \t]
        if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]
            || ![string is double -strict [lindex $fields 7]]} {
          fail_report "unparsed register on line $number of $path: $line"
        }
        if {[lindex $fields 2] == 0} {
          lappend ::signoff_slews($mode,$corner) [expr {max([lindex $fields 6], [lindex $fields 7])}]
        }
      }
    }
  }
  foreach side {max min} {
    if {![info exists ::worst_line($mode,$corner,$side)] || ![info exists ::worst_path($mode,$corner,$side)]} {
      fail_report "$path has no worst $side slack or no $side slack line"
    }
    if {abs($::worst_line($mode,$corner,$side) - [lindex $::worst_path($mode,$corner,$side) 0]) > 1e-6} {
      fail_report "$path: its worst $side slack $::worst_line($mode,$corner,$side) is not that of its slack lines"
    }
  }
  foreach {label direction patterns hold} $::port_groups {
    foreach side [expr {$hold eq "hold" ? {max min} : {max}}] {
      if {![info exists ::port_slack($mode,$corner,$label,$side)]} {
        fail_report "$path has no $side slack for the port group $label"
      }
    }
  }
}

set corner_folders {}
foreach mode $modes {
  foreach corner $corners {
    set folders [glob -nocomplain -type d $signoff/timing/$mode/${corner}_*]
    if {[llength $folders] != 1} {
      fail_report "no single timing folder of $mode at $corner under $signoff/timing"
    }
    dict set corner_folders $corner [file tail [lindex $folders 0]]
    read_timing $mode $corner [lindex $folders 0]/sta.tsv
  }
}

# Files of the build folder
set chain_lines [read_lines $build/scan_chains.txt]
set tree_lines [read_lines $build/reports/cts.txt]
set own_lines [read_lines $build/signoff/own_checks.txt]
set views_bad_line [lindex [read_lines $build/signoff/views-bad.log] end]
set view_names {aligner.gds aligner.lef aligner.v aligner_power.v aligner_slow.lib aligner_typ.lib aligner_fast.lib
  aligner_slow_min.lib aligner_typ_min.lib aligner_fast_min.lib aligner_slow.spef aligner_typ.spef aligner_fast.spef aligner_func.sdc aligner_shift.sdc}
foreach name $view_names {
  need_file $build/views/$name
}
set readback_lines {}
foreach log {7_views_lef_readback 7_views_func_readback 7_views_shift_readback} {
  set found [lsearch -inline -regexp [read_lines $build/logs/$log.log] {^readback_\w+: }]
  if {$found eq ""} {
    fail_report "$build/logs/$log.log has no result line"
  }
  lappend readback_lines $found
}
foreach corner {slow typ fast} {
  set found [lsearch -inline -regexp [read_lines $build/logs/7_views_${corner}_check.log] {^PASS }]
  if {$found eq ""} {
    fail_report "$build/logs/7_views_${corner}_check.log has no PASS line"
  }
  lappend readback_lines "timing models, $corner: [string range $found 5 end]"
}

# Clock arrivals of the three corner sessions
foreach corner $corners {
  set lines [read_lines $handoff_work/clocks_$corner.tsv]
  if {[lindex $lines 0] ne "database $database_stamp" || [lindex $lines end] ne "end"} {
    fail_report "$handoff_work/clocks_$corner.tsv is not complete or not of this database"
  }
  foreach line [lrange $lines 2 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      flop {
        lassign $fields -> clock pin early late slew
        set time [expr {($early + $late) / 2.0}]
        lappend own_flops($corner,$clock) $time
        lappend own_slews($corner) $slew
        set own_arrival($corner,$pin) $time
      }
      macro {
        lassign $fields -> clock pin early late
        lappend own_macros($corner) [list $pin $clock [expr {($early + $late) / 2.0}]]
      }
      port {
        lassign $fields -> label side slack start end
        set own_port($corner,$label,$side) [list $slack $start $end]
      }
      worst {
        set own_worst($corner,[lindex $fields 1]) [lindex $fields 2]
      }
      default {
        fail_report "unparsed line of $handoff_work/clocks_$corner.tsv: $line"
      }
    }
  }
}

# The database that sign-off read
set digest [lindex [exec sha256sum $database] 0]
set signed_digest ""
dict for {path value} $inputs {
  if {[file tail $path] eq "6_final.odb"} {
    set signed_digest $value
  }
}
if {$digest ne $signed_digest} {
  fail_report "$database is not the final database that sign-off read (sha256 $digest, sign-off's $signed_digest)"
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [length_um [$die dx]]
set die_height [length_um [$die dy]]

out "Hand-off figures of $build"
out "Sign-off output $signoff, version $version, verdict $verdict"
out "Final database 6_final.odb, sha256 [string range $digest 0 15], the one that sign-off read"
out [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height \
  [length_um [$core dx]] [length_um [$core dy]] \
  [length_um [expr {[$core xMin] - [$die xMin]}]] [length_um [expr {[$core yMin] - [$die yMin]}]]]

# Signal pins
set pin_groups {
  {w_* streams}        {w_*}
  {scan and test}      {scan_* test_mode}
  {north}              {n_* clk_core clk_reg rst_core_n rst_reg_n}
  {e_* streams}        {e_*}
}
set pin_data {}
set sizes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  set label ""
  foreach {group patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set label $group
      }
    }
  }
  if {$label eq ""} {
    fail_report "port $name is in no pin group"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail_report "port $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    fail_report "port $name does not touch the die's edge"
  }
  if {$edge in {west east}} {
    set along [$box getDY]
    set depth [$box getDX]
    set position $y
  } else {
    set along [$box getDX]
    set depth [$box getDY]
    set position $x
  }
  dict incr sizes "[microns $along] um along the edge, [microns $depth] um deep"
  dict lappend pin_data $label [list $base $edge [[$box getTechLayer] getName] $position]
}
out
out "Signal pins (final database), centres from the die's lower left corner"
out [format "  %-14s %-6s %5s  %-8s %s" group edge pins layer "position (um)"]
foreach {label patterns} $pin_groups {
  if {![dict exists $pin_data $label]} {
    fail_report "no pins in the group $label"
  }
  set pins [dict get $pin_data $label]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set positions [lmap pin $pins {lindex $pin 3}]
  set axis [expr {[lindex $edges 0] in {west east} ? "y" : "x"}]
  out [format "  %-14s %-6s %5d  %-8s %s = %s to %s" $label [join $edges ,] [llength $pins] [join $layers ,] $axis \
    [microns [tcl::mathfunc::min {*}$positions]] [microns [tcl::mathfunc::max {*}$positions]]]
  out "                 ports: [join [lsort -unique [lmap pin $pins {lindex $pin 0}]] {, }]"
}
dict for {size count} $sizes {
  out "  pin shape: $size ($count pins)"
}
out [format "  middle of the north edge: x = %.2f um" [expr {$die_width / 2.0}]]

# Pins of the final DEF
set def $build/6_final.def
need_file $def
set def_pins [exec sed -n {/^PINS /,/^END PINS/p} $def]
if {![regexp {^PINS (\d+) ;} $def_pins -> def_pin_count]} {
  fail_report "$def has no PINS section"
}
set def_digest [lindex [exec sha256sum << "$def_pins\n"] 0]
out "  final DEF: PINS section of $def_pin_count pins ([llength [$block getBTerms]] in the database), sha256 [string range $def_digest 0 15]"

# Cells between each output and its register
# Buffers and delay cells are followed back from the pin to the first other
# cell, which should be a flop.
set output_paths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set label [port_group [regsub {\[\d+\]$} [$bterm getName] {}] output]
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      set chain [linsert $chain 0 undriven]
      break
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[$master isSequential]} {
      set chain [linsert $chain 0 flop]
      break
    }
    set chain [linsert $chain 0 $master_name]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_dlygate* $master_name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr output_paths [list $label [join $chain " > "]]
}
out "  cells from the register to each output pin:"
foreach {label direction patterns hold} $port_groups {
  if {$direction eq "output"} {
    dict for {key count} $output_paths {
      lassign $key group chain
      if {$group eq $label} {
        out "    [format %-12s $label] $count: $chain"
      }
    }
  }
}

# Routed wire
# Path points of each signal net's routing, summed per layer.
proc wire_by_layer {net lengths_name} {
  upvar 1 $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  $::decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$::decoder getPoint] 0 1]
      if {$previous ne ""} {
        dict incr lengths [[$::decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
}
set decoder [odb::dbWireDecoder]
set signal_wire {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    wire_by_layer $net signal_wire
  }
}
set layer_names [lmap layer [[[ord::get_db] getTech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set own_total [length_um [tcl::mathop::+ 0 {*}[dict values $signal_wire]]]
set parts {}
foreach layer $layer_names {
  set length [expr {[dict exists $signal_wire $layer] ? [length_um [dict get $signal_wire $layer]] : 0}]
  set signed [figure wire_length_${layer}_um]
  lappend parts "$layer [grouped $length]"
  if {abs($length - $signed) > 1.0} {
    out "  routed wire on $layer: [grouped $length] um from the database, [grouped $signed] um in sign-off's routing"
  }
}
out "Routed signal wire: [grouped $own_total] um from the database, [grouped [figure wire_length_um]] um in sign-off's\
  routing, [figure router_violations] router violations"
out "  per layer (um): [join $parts {, }]"

# Supplies
out
out "Supplies (final database)"
set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail_report "no supply port $net_name"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  set parts {}
  dict for {layer count} $layers {
    lappend parts "$count on $layer"
  }
  out "  $net_name pins: [join $parts {, }] ([$bterm getSigType])"

  set straps {}
  set rings {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr supply_layers $layer
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set entry [list $layer [expr {$vertical ? "north-south" : "east-west"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch -- [$box getWireShapeType] {
        STRIPE { if {$layer eq "TopMetal1"} { lappend straps $entry } }
        RING { lappend rings $entry }
      }
    }
  }
  set supply_straps($net_name) $straps
  set supply_rings($net_name) $rings
}
set strap_widths {}
set pitches {}
foreach net_name {VDD VSS} {
  set xs [lsort -integer [lmap strap $supply_straps($net_name) {lindex $strap 2}]]
  foreach strap $supply_straps($net_name) {
    dict incr strap_widths "[microns [expr {[lindex $strap 4] - [lindex $strap 2]}]] um wide, [lindex $strap 1],\
      y = [microns [lindex $strap 3]] to [microns [lindex $strap 5]] um"
  }
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    dict incr pitches [microns [expr {$right - $left}]]
  }
  set first($net_name) [lindex $xs 0]
}
out "  TopMetal1 straps: [llength $supply_straps(VDD)] of VDD, [llength $supply_straps(VSS)] of VSS"
dict for {shape count} $strap_widths {
  out "    $count straps $shape"
}
out "    pitch per net (um): [join [dict keys $pitches] {, }], first VSS strap [microns [expr {abs($first(VSS) - $first(VDD))}]] um from the first VDD strap"
out [format "    core y = %.2f to %.2f um" [length_um [$core yMin]] [length_um [$core yMax]]]
set sides {}
foreach net_name {VDD VSS} {
  set parts {}
  foreach ring $supply_rings($net_name) {
    lassign $ring layer direction x0 y0 x1 y1
    if {$direction eq "north-south"} {
      set width [expr {$x1 - $x0}]
      set outside [expr {$x1 <= [$core xMin] ? [$core xMin] - $x1 : $x0 - [$core xMax]}]
      lappend sides [list $x0 $x1 $net_name]
    } else {
      set width [expr {$y1 - $y0}]
      set outside [expr {$y1 <= [$core yMin] ? [$core yMin] - $y1 : $y0 - [$core yMax]}]
    }
    lappend parts "$layer $direction [microns $width] um wide, [microns $outside] um outside the core"
  }
  out "  $net_name ring: [llength $supply_rings($net_name)] sides[expr {[llength $parts] ? ": [join [lsort -unique $parts] {; }]" : ""}]"
}
if {[llength $sides] > 0} {
  set parts {}
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side x0 x1 net_name
    lappend parts "[microns $x0] to [microns $x1] ($net_name)"
  }
  out "  north-south ring sides at x = [join $parts {, }]; core x = [microns [$core xMin]] to [microns [$core xMax]]"
}
set ring_layers [lsort -unique [lmap ring [concat $supply_rings(VDD) $supply_rings(VSS)] {lindex $ring 0}]]
out "  ring layers: [expr {[llength $ring_layers] ? [join $ring_layers {, }] : "none"}]"
out "  supply shapes by layer: [join [dict keys $supply_layers] {, }]"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
out "  TopMetal2: $top_shapes supply shapes, [grouped [figure wire_length_TopMetal2_um]] um of signal wire"
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    incr fillers
  }
}
out "  filler cells: [grouped $fillers] ($::env(FILL_CELLS))"

# Power
set power_total [figure power_mw]
out
out [format "Power on the workload: %.2f mW (%.2f mW clock, %.2f mW memories, %.3f mW leakage), sign-off power" \
  $power_total [figure clock_power_mw] [figure macro_power_mw] [figure leakage_power_mw]]
out "  sign-off: [item_text power/total]; [item_text power/period/clk_core]"
out "  note: [join [check_notes power] {; }]"

# IR drop
set ir_places {}
foreach net_name {VDD VSS} {
  set line [item_text ir/drop/$net_name]
  if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> \
      percent limit millivolts instance x y]} {
    fail_report "unparsed IR drop of $net_name: $line"
  }
  lappend ir_places $net_name $instance $x $y
  set ir($net_name) [list $percent $limit $millivolts $instance $x $y]
}

# Clock trees
# Each tree is followed from its clock pin through buffers and clock gates to
# the registers. Antenna diodes on the clock nets are counted apart, as
# sign-off counts them as capacitance and not as fanout.
set tree_cell_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
out
out "Clock trees (final database)"
foreach clock {clk_core clk_reg} {
  set port_net [[$block findBTerm $clock] getNet]
  set front [list [list $port_net 0 0 ""]]
  set cells {}
  set sink_levels {}
  set memory_levels {}
  set diodes 0
  set other {}
  set fanout 0
  set leaf_nets {}
  set inner_nets {}
  set roots {}
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level gates root
      set loads 0
      set has_sink 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {$master_name eq $::env(ANTENNA_DIODE)} {
          incr diodes
          continue
        }
        incr loads
        set tree_cell 0
        foreach pattern $tree_cell_patterns {
          if {[string match $pattern $master_name]} {
            set tree_cell 1
          }
        }
        if {$tree_cell} {
          dict incr cells $master_name
          set tree_role([$inst getName]) "$clock tree, level [expr {$level + 1}]"
          set gated [expr {$gates + [string match *lgcp* $master_name]}]
          set below $root
          if {$level == 0} {
            lappend roots $inst
            set tree_role([$inst getName]) "$clock root"
            set below [$inst getName]
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$level + 1}] $gated $below]
            }
          }
        } elseif {[$master isBlock]} {
          dict incr memory_levels "$level $root"
          set has_sink 1
        } elseif {[$master isSequential]} {
          dict incr sink_levels [list $level [expr {$gates ? "gated" : "ungated"}] $root]
          set has_sink 1
        } else {
          lappend other "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      set fanout [expr {max($fanout, $loads)}]
      if {$has_sink} {
        lappend leaf_nets $net
      } else {
        lappend inner_nets $net
      }
    }
    set front $next
  }
  set flop_count [tcl::mathop::+ {*}[dict values $sink_levels]]
  set parts {}
  dict for {master count} $cells {
    lappend parts "$count $master"
  }
  out "  $clock: $flop_count flops and [tcl::mathop::+ 0 {*}[dict values $memory_levels]] memories, reached through [join $parts {, }]"
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  foreach root $roots {
    set box [$root getBBox]
    out [format "    root %s (%s) at (%.2f, %.2f), %.2f um below the pin at (%.2f, %.2f)" [$root getName] \
      [[$root getMaster] getName] [length_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [length_um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [length_um [expr {[$pin_box yMin] - [$box yMax]}]] \
      [length_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [length_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  }
  out "    registers by the cells above them (root, clock gate and buffers) and their root:"
  foreach key [lsort [dict keys $sink_levels]] {
    lassign $key level kind root
    out "      [dict get $sink_levels $key] $kind flops, $level cells, below $root"
  }
  dict for {key count} $memory_levels {
    lassign $key level root
    out "      $count memories, $level cells, below $root"
  }
  out "    at most $fanout loads on a clock net, $diodes antenna diodes on clock nets aside\
    ([llength $inner_nets] inner nets, [llength $leaf_nets] nets to registers)"
  if {[llength $other] > 0} {
    out "    other loads on clock nets: [join [lrange $other 0 9] {, }]"
  }
  foreach {kind nets} [list "the inner nets" $inner_nets "the nets to registers" $leaf_nets] {
    set lengths {}
    foreach net $nets {
      wire_by_layer $net lengths
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set parts {}
    foreach layer $layer_names {
      if {[dict exists $lengths $layer]} {
        lappend parts [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
      }
    }
    out "    routed wire of $kind: [grouped [length_um $total]] um, [join $parts {, }]"
  }
}

# IR drop, with the worst instance's place
out
foreach net_name {VDD VSS} {
  lassign $ir($net_name) percent limit millivolts instance x y
  # Sign-off names the instance without the database's escapes of bus brackets
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    fail_report "IR drop's worst instance $instance is not in the database"
  }
  set role [expr {[info exists tree_role($instance)] ? $tree_role($instance) : "not a clock tree cell"}]
  out [format "Static IR drop %s: %.3f%% (%.2f mV, limit %s%%), worst at %s (%s, %s) at (%s, %s), %.0f%% across and %.0f%% up the die" \
    $net_name $percent $millivolts $limit $instance [[$inst getMaster] getName] $role $x $y \
    [expr {100.0 * $x / $die_width}] [expr {100.0 * $y / $die_height}]]
}
out "  sign-off ir: [join [check_notes ir] {; }]"

# Power per instance, against sign-off's split
set power_lines [read_lines $signoff/power/instances.tsv]
if {[lindex $power_lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail_report "unparsed header of $signoff/power/instances.tsv"
}
set sums {total 0.0 leakage 0.0 memories 0.0 clock 0.0}
foreach line [lrange $power_lines 1 end] {
  set fields [split $line \t]
  lassign $fields instance cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $total] || ![string is double -strict $leakage]} {
    fail_report "unparsed line of $signoff/power/instances.tsv: $line"
  }
  dict set sums total [expr {[dict get $sums total] + $total}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    fail_report "power of $instance, an instance that is not in the database"
  }
  if {[[$inst getMaster] isBlock]} {
    dict set sums memories [expr {[dict get $sums memories] + $total}]
  }
  if {[info exists tree_role([$inst getName])]} {
    dict set sums clock [expr {[dict get $sums clock] + $total}]
  }
}
out [format "Power per instance (power/instances.tsv): %.2f mW in all, %.2f mW memories, %.3f mW leakage, %.2f mW in the clock tree cells" \
  [expr {1e3 * [dict get $sums total]}] [expr {1e3 * [dict get $sums memories]}] \
  [expr {1e3 * [dict get $sums leakage]}] [expr {1e3 * [dict get $sums clock]}]]

# Clock arrival at the flops
out
out "Clock arrival at the flops (ns), final database timed again with each corner's SPEF alone,"
out "functional constraints and propagated clocks, the midpoint of early and late arrival;"
out "sign-off's figures from its clock arrivals in timing/func"
out [format "  %-8s %-5s %6s  %-16s %6s %6s   %-16s %6s %6s" clock corner flops "insertion delay" mean skew \
  "sign-off" mean skew]
foreach clock {clk_core clk_reg} {
  foreach corner $corners {
    if {![info exists own_flops($corner,$clock)] || ![info exists signoff_sinks(func,$corner,$clock)]} {
      fail_report "no clock arrivals of $clock at $corner"
    }
    lassign [stats $own_flops($corner,$clock)] count low high mean skew
    lassign [stats $signoff_sinks(func,$corner,$clock)] signed_count signed_low signed_high signed_mean signed_skew
    set own_mean($corner,$clock) $mean
    out [format "  %-8s %-5s %6s  %.3f to %.3f %6.3f %6.3f   %.3f to %.3f %6.3f %6.3f%s" $clock $corner [grouped $count] \
      $low $high $mean $skew $signed_low $signed_high $signed_mean $signed_skew \
      [expr {$signed_count == $count ? "" : " ([grouped $signed_count] flops)"}]]
  }
}
lassign [stats $own_flops(slow,clk_core)] count low high mean skew
out [format "  slow clk_core: mean %.3f ns and skew %.3f ns here; sign-off's clock_latency_ns %.3f and clock_skew_ns %.3f" \
  $mean $skew [figure clock_latency_ns] [figure clock_skew_ns]]

out
out "Clock arrival at the memories' clock pins (ns), same sessions"
out [format "  %-44s %-8s %6s %6s %6s" pin clock slow typ fast]
set memory_pins {}
foreach corner $corners {
  if {![info exists own_macros($corner)]} {
    fail_report "no memory clock pins timed at $corner"
  }
  foreach entry $own_macros($corner) {
    lassign $entry pin clock time
    dict set memory_pins $pin clock $clock
    dict set memory_pins $pin $corner $time
  }
}
foreach pin [lsort [dict keys $memory_pins]] {
  out [format "  %-44s %-8s %6.3f %6.3f %6.3f" $pin [dict get $memory_pins $pin clock] \
    [dict get $memory_pins $pin slow] [dict get $memory_pins $pin typ] [dict get $memory_pins $pin fast]]
}
foreach corner $corners {
  set times [lmap entry $own_macros($corner) {lindex $entry 2}]
  lassign [stats $times] count low high mean skew
  out [format "  %d memories at %s: %.3f to %.3f ns, against the clk_core flops' mean %.3f ns" $count $corner $low $high \
    $own_mean($corner,clk_core)]
}

out
foreach corner $corners {
  set own_slew [expr {1e3 * [tcl::mathfunc::max {*}$own_slews($corner)]}]
  set signed_slew [expr {1e3 * [tcl::mathfunc::max {*}$signoff_slews(func,$corner)]}]
  out [format "Clock slew at the flops, %s: at most %.1f ps here, %.1f ps in sign-off's timing" $corner $own_slew $signed_slew]
}
out [format "  sign-off's clock_slew_ps %.1f; %s" [figure clock_slew_ps] [item_text clocks/slew/func/[dict get $corner_folders typ]]]

# Port registers against the clock mean
out
out "Port registers against the mean arrival (sign-off clocks, functional mode)"
foreach corner $corners {
  foreach clock {clk_core clk_reg} {
    set line [item_text clocks/port_skew/func/[dict get $corner_folders $corner]/$clock]
    if {![regexp {^([0-9.e-]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+) port registers over$} \
        $line -> distance limit pin at mean over count]} {
      fail_report "unparsed port register spread: $line"
    }
    set here ""
    if {[info exists own_arrival($corner,$pin)]} {
      set here [format ", here %+.3f ns" [expr {$own_arrival($corner,$pin) - $own_mean($corner,$clock)}]]
    }
    out [format "  %-5s %-8s %3d port registers within %.3f ns of the mean (limit %s), farthest %s%s" \
      $corner $clock $count $distance $limit $pin $here]
  }
}

# Tree stage report
out
out "Clock tree stage's own report (reports/cts.txt, estimated from the placement)"
foreach clock {clk_core clk_reg} {
  set line [lsearch -inline -glob $tree_lines "$clock, * flops: *"]
  if {![regexp {^\S+, (\d+) flops: insertion delay ([0-9.]+) to ([0-9.]+) ns late, ([0-9.]+) to ([0-9.]+) ns early, skew ([0-9.]+) ns late, ([0-9.]+) ns early$} \
      $line -> count late_low late_high early_low early_high late_skew early_skew]} {
    fail_report "no tree stage line for $clock in $build/reports/cts.txt"
  }
  out "  $clock, $count flops: $late_low to $late_high ns late (skew $late_skew), $early_low to $early_high ns early (skew $early_skew)"
}

# Constraints as sign-off read them
proc constraint_summary {mode} {
  set budgets {}
  set loads {}
  set drivers {}
  set other {}
  foreach words $::constraints($mode,slow) {
    set command [lindex $words 0]
    set target [regsub {^ports:} [lindex $words end] {}]
    set base [regsub {\[\d+\]$} $target {}]
    switch -- $command {
      set_input_delay - set_output_delay {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set clock [regsub {^clocks:} [lindex $words [expr {[lsearch $words -clock] + 1}]] {}]
        set side [expr {[lsearch $words -max] >= 0 ? "max" : "min"}]
        set group [port_group $base $direction]
        if {$group eq ""} {
          fail_report "$mode: a port budget on $target, a port of no group"
        }
        dict set budgets $group "$clock $side [expr {[lindex $words 1] + 0}]" 1
      }
      set_load {
        dict lappend loads "[expr {[lindex $words 2] + 0}] fF" $base
      }
      set_driving_cell {
        dict lappend drivers [lindex $words 2] $base
      }
      create_clock {
        lappend other "clock [lindex $words 2], period [expr {[lindex $words 4] + 0}] ns"
      }
      set_clock_uncertainty - set_max_delay - set_false_path - set_case_analysis - set_timing_derate {
        lappend other [join $words " "]
      }
    }
  }
  list $budgets $loads $drivers $other
}

out
out "Port budgets and constraints (sign-off's sta.tsv, constraints as read)"
foreach mode $modes {
  lassign [constraint_summary $mode] budgets loads drivers other
  out "  $mode:"
  foreach {label direction patterns hold} $port_groups {
    if {[dict exists $budgets $label]} {
      set entries [lsort [dict keys [dict get $budgets $label]]]
      out "    [format %-14s $label] $direction delay [join $entries {, }]"
    }
  }
  foreach line $other {
    out "    $line"
  }
  if {$mode eq "func"} {
    dict for {driver ports} $drivers {
      out "    driver $driver at [llength $ports] inputs ([join [lsort -unique $ports] {, }])"
    }
    dict for {load ports} $loads {
      out "    load $load at [llength $ports] outputs ([join [lsort -unique $ports] {, }])"
    }
  }
}

# Port slack per group
proc slack_cell {key} {
  if {![info exists ::port_slack($key)]} {
    return [format %8s -]
  }
  format %+8.3f [lindex $::port_slack($key) 0]
}

out
out "Worst slack per port group (ns), sign-off's sta.tsv: the worst endpoint line whose path starts or ends at"
out "the group's ports (a port path hidden behind a worse path to the same endpoint does not show)"
foreach mode $modes {
  out "  $mode    setup: slow     typ    fast    hold: slow     typ    fast"
  foreach {label direction patterns hold} $port_groups {
    set row [format "  %-14s" $label]
    foreach side {max min} {
      append row "     "
      foreach corner $corners {
        append row [slack_cell $mode,$corner,$label,$side]
      }
    }
    out $row
  }
}
out "  worst port paths:"
foreach mode $modes {
  foreach corner $corners {
    foreach side {max min} {
      set worst ""
      foreach {label direction patterns hold} $port_groups {
        if {[info exists port_slack($mode,$corner,$label,$side)]} {
          set entry $port_slack($mode,$corner,$label,$side)
          if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
            set worst $entry
          }
        }
      }
      lassign $worst slack role start end
      out [format "    %-5s %-4s %-5s %+7.3f %-13s %s to %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack $role $start $end]
    }
  }
}

out
out "Worst slack per port group (ns), functional mode, this database timed again (all paths of the group)"
out "  func    setup: slow     typ    fast    hold: slow     typ    fast"
foreach {label direction patterns hold} $port_groups {
  set row [format "  %-14s" $label]
  foreach side {max min} {
    append row "     "
    foreach corner $corners {
      if {[info exists own_port($corner,$label,$side)]} {
        append row [format %+8.3f [lindex $own_port($corner,$label,$side) 0]]
      } elseif {$side eq "max" || $hold eq "hold"} {
        fail_report "no own $side slack of $label at $corner"
      } else {
        append row [format %8s -]
      }
    }
  }
  out $row
}
foreach corner $corners {
  out [format "  %-5s worst setup %+.3f ns, worst hold %+.3f ns here; sign-off %+.3f and %+.3f" $corner \
    $own_worst($corner,max) $own_worst($corner,min) $worst_line(func,$corner,max) $worst_line(func,$corner,min)]
}

# Scan chains
out
out "Scan chains (scan_chains.txt)"
set chains {}
foreach line $chain_lines {
  if {[string index $line 0] eq "#" || $line eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position instance clock]} {
    fail_report "unparsed line of $build/scan_chains.txt: $line"
  }
  dict lappend chains $chain [list $position $instance $clock]
}
if {[dict size $chains] == 0} {
  fail_report "$build/scan_chains.txt lists no chain"
}
foreach chain [lsort -integer [dict keys $chains]] {
  set members [lsort -integer -index 0 [dict get $chains $chain]]
  set clocks [lsort -unique [lmap member $members {lindex $member 2}]]
  set last [lindex $members end 1]
  set synchronizer [expr {[string match $::env(SYNC_FIRST_STAGE) $last] ? ", a synchronizer's first stage" : ""}]
  out [format "  chain %d: %s flops on %s, last %s%s" $chain [grouped [llength $members]] [join $clocks ,] $last $synchronizer]
}

# Sign-off state
out
out "Worst slack per mode and corner (ns), sign-off; setup counts recovery and output setup, hold removal and output hold"
foreach mode $modes {
  foreach corner $corners {
    out [format "  %-5s %-4s setup %+.3f  hold %+.3f" $mode $corner $worst_line($mode,$corner,max) $worst_line($mode,$corner,min)]
  }
}
foreach mode $modes {
  foreach corner $corners {
    foreach side {max min} {
      lassign $worst_path($mode,$corner,$side) slack role start end
      out [format "  %-5s %-4s worst %-5s %+.3f %-13s %s to %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack $role $start $end]
    }
  }
}
set passed [llength [lsearch -all [dict values $checks] pass]]
set not_applicable [dict keys [dict filter $checks value n/a]]
set failed [dict keys [dict filter $checks script {name status} {expr {$status ni {pass n/a}}}]]
out "SIGNOFF $verdict: $passed passed; not applicable: [join $not_applicable {, }][expr {[llength $failed] ? "; failed: [join $failed {, }]" : ""}]"
out "  open items in sign-off's notes:"
foreach check {drc lvs antenna rtl equiv crossings} {
  foreach note [check_notes $check] {
    out "    $check: $note"
  }
}
if {[llength [check_notes antenna]] == 0} {
  out "    antenna: [item_text antenna/nets]"
}

# Views and own checks
out
out "Hand-off views ($build/views)"
foreach name $view_names {
  out [format "  %-20s %12s bytes" $name [grouped [file size $build/views/$name]]]
}
foreach line $readback_lines {
  out "  $line"
}
out "  $views_bad_line"
out
out "Own checks of the run ($build/signoff/own_checks.txt)"
foreach line $own_lines {
  out "  $line"
}

file mkdir [file dirname $report]
set fh [open $report.new w]
puts $fh [join $text \n]
close $fh
file rename -force $report.new $report
puts "handoff_figures: [llength $text] lines in $report"
