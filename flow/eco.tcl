# Timing and design-rule repair on the routed database

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/6_route.odb
set ::clock_tree_built 1
read_design_constraints
set_parasitics
set block [ord::get_db_block]
file mkdir $build/eco

# Extraction
# The kit's extraction rules are nominal, so the slow and fast corners take
# their capacitance times 1.12 and 0.88, as sign-off does.
proc extract_corners {} {
  define_process_corner -ext_model_index 0 $::env(RCX_RULES)
  foreach {scene factor} {slow 1.12 typ 1.0 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::build/eco/$scene.spef
    read_spef -corner $scene $::build/eco/$scene.spef
  }
}

proc slack_line {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  format "%s: setup at slow WNS %.3f ns, TNS %.3f ns, hold at fast WNS %.3f ns, TNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
}


proc misses {} {
  expr {[electrical_violations] > 0
        || [sta::worst_slack_scene [sta::find_scene slow] max] < 0
        || [sta::worst_slack_scene [sta::find_scene fast] min] < 0}
}

proc shift_hold_misses {} {
  read_design_constraints $::env(SDC_SHIFT)
  set slack [sta::worst_slack_scene [sta::find_scene fast] min]
  read_design_constraints
  expr {$slack < 0}
}

extract_corners
summary eco [slack_line "Extracted, functional"]
summary eco "Electrical violations: [electrical_violations]"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_before_electrical.rpt

if {![misses] && ![shift_hold_misses]} {
  summary eco "Nothing to repair"
  write_db $build/6_eco.odb
  exit
}

# Cells and pins before the change
# A net is routed again when any of its pins belongs to a new, resized or
# moved cell, or when it gained or lost a pin.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
read_design_constraints $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
read_design_constraints
set_case_analysis 0 $test_ports

# Legalization
# Cells that kept their master and place are locked, so that only new and
# resized cells move, and they get their own status back afterwards.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    lassign [dict get $status $name] was master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      lappend kept [list $inst $was]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach entry $kept {
  lassign $entry inst was
  $inst setPlacementStatus $was
}
global_connect
check_placement -verbose
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    incr added
    continue
  }
  lassign [dict get $status $name] was master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
summary eco "Cells added $added, resized $resized, moved $moved"

# Routes of the touched nets
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
summary eco "Nets routed again: $touched"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# Antennas
check_antennas -report_file $build/reports/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco_antenna.rpt
}
set antennas [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]

# Results
extract_corners
summary eco [slack_line "After repair, functional"]
summary eco "Electrical violations: [electrical_violations]"
summary eco "Detailed route violations: $violations, antenna violations: $antennas"
summary eco [area_line]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
if {$violations > 0 || $antennas > 0} {
  write_db $build/6_eco_unclean.odb
  fail "the change left $violations routing violations and $antennas antenna violations"
}
write_db $build/6_eco.odb
