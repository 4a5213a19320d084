# Placement, scan stitching and electrical repair

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/3_pdn.odb
read_design_constraints
set_parasitics
set_dont_use $::env(PLACE_DONT_USE)

# Global placement
# The placer turns timing-driven mode off without a message when -skip_io is
# given, so a timing-driven run leaves it out and places against the pins
# that the floorplan fixed.
if {$::env(TIMING_DRIVEN)} {
  set placement_options -timing_driven
} else {
  set placement_options -skip_io
}
global_placement -density $::env(PLACE_DENSITY) {*}$placement_options
write_db $build/4_1_gpl.odb

# Scan chains
source $::env(FLOW_DIR)/scan.tcl

# Reset trees
# The core reset reaches some 7,700 flops. Left to the resizer, it ran from
# the reset mux through up to eight buffers in series, most of them
# sg13g2_buf_1 (release 1.0). We take out the buffers that the timing-driven
# placement put on it and build a tree as for the clocks: a strong driver
# beside the mux, then the same number of buffer levels down to every sink,
# at most RESET_FANOUT loads a net, each buffer sized until the slew at its
# loads is under RESET_SLEW at the slow corner. The register-port reset gets
# its tree the same way, from a driver that starts at the smallest size.
source $::env(FLOW_DIR)/trees.tcl

proc build_reset_tree {reset net} {
  global block tree
  lassign [dict get $::reset_trees $reset] buffer_prefix net_prefix label
  array set tree [list fanout $::env(RESET_FANOUT) spare 0 buffer $buffer_prefix net $net_prefix type SIGNAL count 0 \
    sizes [lmap name $::env(RESET_BUFFER_SIZES) {[ord::get_db] findMaster $name}]]
  set cone [buffer_cone $net]
  set sinks [lmap sink [dict get $cone sinks] {lindex $sink 0}]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst [dict get $cone buffers] {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  summary place "$label: [llength [dict get $cone buffers]] placement buffers taken out, [llength $sinks] sinks"

  lassign [[$net getFirstOutput] getAvgXY] found x y
  set root_net [add_buffer $net $x $y]
  if {$reset eq "core"} {
    [$block findInst ${buffer_prefix}_1] swapMaster [[ord::get_db] findMaster $::env(RESET_ROOT_BUFFER)]
  }
  grow $root_net [pin_points $sinks] [least_levels [llength $sinks]]

  set insts {}
  for {set index 1} {$index <= $tree(count)} {incr index} {
    lappend insts [$block findInst ${buffer_prefix}_$index]
  }
  set passes [size_tree $insts [sta::find_scene slow] $::env(RESET_SLEW)]
  summary place "$label tree after $passes sizing passes: [buffer_counts $insts]"

  # Removal
  # The register clock's hold uncertainty of 1.0 ns applies to removal as
  # well, and the register reset's tree alone is too fast for it. Delay cells
  # go in between the mux and the tree until removal at the fast corner keeps
  # RESET_REMOVAL_MARGIN, because the resizer's hold repair cannot add them
  # once the tree is kept.
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set delays 0
  while {[set removal [removal_slack $net]] < $::env(RESET_REMOVAL_MARGIN)} {
    if {$delays == 8} {
      fail "[string tolower $label] removal at the fast corner is [format %.3f $removal] ns after $delays delay cells"
    }
    incr delays
    insert_cell $::env(HOLD_DELAY_CELL) ${buffer_prefix}_delay_$delays $net "" $x $y
  }
  summary place [format "%s removal at the fast corner: WNS %.3f ns with %d delay cells above the tree" $label $removal $delays]
  return $insts
}

proc removal_slack {net} {
  set pins {}
  foreach sink [dict get [buffer_cone $net] sinks] {
    set iterm [lindex $sink 0]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/RESET_B"]
    }
  }
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -to $pins -path_delay min -scenes fast -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no removal check below [$net getName]"
  }
  get_property $path slack
}

# Both sources are found before either tree is built.
set reset_insts {}
dict for {reset net} [reset_nets] {
  dict set reset_insts $reset [build_reset_tree $reset $net]
}
keep_reset_trees 1

# Electrical repair
# The resizer leaves nets under case analysis alone, so the scan enable and the
# test mode are set free while the ports are buffered and the nets repaired,
# and held at their functional values again afterwards.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports
repair_design
set_case_analysis 0 $test_ports
global_connect

# Legalization
# The reset trees' buffers were sized where the tree builder put them, and
# legalization moves them, so they are sized once more.
detailed_placement
dict for {reset insts} $reset_insts {
  set passes [size_tree $insts [sta::find_scene slow] $::env(RESET_SLEW)]
  summary place "[lindex [dict get $reset_trees $reset] 2] tree sized again on the legal places ($passes passes): [buffer_counts $insts]"
}

# Setup repair
# The fanout trees that repair_design builds start from the smallest buffer,
# so we size them and the logic for the slow corner before the clock tree,
# while moving a cell is still cheap.
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
set_case_analysis 0 $test_ports
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
check_constraints
foreach net {VDD VSS} {
  set report $build/reports/power_grid_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $report} message]} {
    fail "check_power_grid on $net: $message, see $report"
  }
}

# Reports
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
summary place [area_line]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
summary place [format "Setup at the slow corner: WNS %.3f ns, TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
summary place [format "Hold at the fast corner: WNS %.3f ns, TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
foreach line [reset_tree_lines] {
  summary place $line
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
