# Global route and the repairs on its parasitics

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_design_constraints
set_parasitics
set block [ord::get_db_block]

# Clock trunks
# Clock nets that reach no register directly, the trunks from the notch and
# the inner levels of the trees, are routed on Metal4 and Metal5, as the tree
# stage estimated them. The nets between clock buffers get double spacing, and
# those longer than CLOCK_WIDE_LENGTH also double width, which halves the
# resistance of the long runs from the roots. The leaf nets keep the default
# rule, since they are most of the clock wiring and sit in the crowded lower
# layers.
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_SPACING)
create_ndr -name clock_wide -spacing $::env(CLOCK_TRUNK_SPACING) -width $::env(CLOCK_TRUNK_WIDTH)
set trunk_rule [$block findNonDefaultRule clock_trunk]
set wide_rule [$block findNonDefaultRule clock_wide]
set trunks 0
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set trunk 1
  foreach iterm $loads {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {!$trunk || [llength $loads] == 0} {
    continue
  }
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $::env(CLOCK_WIDE_LENGTH)} {
    $net setNonDefaultRule $wide_rule
    incr wide
  } else {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
summary groute "Clock trunk nets: $wide at double width and spacing, $trunks at double spacing"

# Global route
# The lower layers are derated most, to leave Metal2 and Metal3 room for pin
# access, where crowding slows the detailed router most.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build/reports/congestion.rpt

# Overflow per layer from the router's last table, and a failure on any
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  set table {}
  foreach line [split $log \n] {
    if {[regexp {^(Metal\d|Total)\s+\d+\s+\d+\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> layer usage overflow]} {
      dict set table $layer [list $usage $overflow]
    }
  }
  dict for {layer entry} $table {
    lassign $entry usage overflow
    summary groute "Global route on $layer: usage $usage%, overflow $overflow"
  }
  if {$failed} {
    fail "global routing: $message, see $::congestion_report"
  }
  if {[dict size $table] == 0} {
    fail "global routing printed no congestion table"
  }
  dict for {layer entry} $table {
    if {[lindex $entry 1] > 0} {
      fail "global routing left an overflow of [lindex $entry 1] on $layer"
    }
  }
}
route_globally -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $congestion_report -verbose

# Timing repair at global route
# With the global routes, setup read 1 ns worse than with the placement
# estimate, on the long paths of the NCO, so the resizer works once more here
# and the touched nets are routed again.
estimate_parasitics -global_routing
summary groute [slack_line "Global route before repair, functional"]
global_route -start_incremental
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
# A second setup repair that only sizes cells and swaps pins: the first one
# left w_ch_valid's input buffer (sg13g2_buf_1, 0.18 pF at 0.91 ns slew) on
# a -0.119 ns path to sample_frame[8], and sizing alone took that database's
# worst setup to +0.001 ns.
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
  -skip_buffering -skip_buffer_removal
# Hold repair keeps the setup margin too. With none, it put a 0.77 ns delay
# cell on the input buffer of n_pulse_start, whose other loads reach the
# tracking loop's state, and took that path from +0.207 ns to -0.003 ns.
set hold_buffers [hold_buffer_count]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GROUTE_SETUP_MARGIN)
summary groute "Hold buffers: [expr {[hold_buffer_count] - $hold_buffers}] more at global route, [hold_buffer_count] in all"

# Hold buffers went in beside the drivers, so some of them drive wires of a
# millimetre, and the design rules are repaired once more. The global routes
# of the touched nets then change, so the limits are read again on the new
# routes, and repaired until they hold with the margins or three rounds are
# spent. The margins are there because sign-off's extraction of run 7 read
# up to a quarter more on these long nets than the estimate from the global
# routes (slew 4.02 against 3.34 ns, capacitance 477 against 380 fF).
for {set round 1} {1} {incr round} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $test_ports
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose
  route_globally -end_incremental -congestion_report_file $congestion_report -verbose
  estimate_parasitics -global_routing
  set violations [electrical_violations]
  summary groute "Electrical repair round $round: $violations slew, capacitance and fanout violations on the new routes"
  if {$violations == 0 || $round == 3} {
    break
  }
  global_route -start_incremental
  unset_case_analysis $test_ports
}

# Antennas
keep_reset_trees 0
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose

# Hold after the diodes
# The antenna pass routes the nets around its diodes again. In a build of
# 47c7fdd with the refit estimate, that slowed a clock leaf buffer from 0.148
# to 0.314 ns and left scan data pins behind it 0.059 ns short of hold, so
# hold is repaired once more on the final routes when it misses, in both modes.
# The diodes leave the estimator out of step (EST-0104 at the next repair)
# until a placement estimate is made, so one goes ahead of the routes' own.
keep_reset_trees 1
estimate_parasitics -placement
estimate_parasitics -global_routing
unset_case_analysis $test_ports
if {[sta::worst_slack_scene [sta::find_scene fast] min] < 0} {
  global_route -start_incremental
  set hold_buffers [hold_buffer_count]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GROUTE_SETUP_MARGIN)
  summary groute "Hold buffers: [expr {[hold_buffer_count] - $hold_buffers}] more after the antenna pass"
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose
  route_globally -end_incremental -congestion_report_file $congestion_report -verbose
}
set_case_analysis 0 $test_ports
keep_reset_trees 0

# Timing at global route
# Both modes constrain the same clocks and ports, so reading the shift
# constraints replaces the functional ones, and reading the functional ones
# again restores them.
estimate_parasitics -global_routing
summary groute [slack_line "Global route after repair, functional"]
foreach line [reset_tree_lines] {
  summary groute $line
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
read_design_constraints $::env(SDC_SHIFT)
summary groute [slack_line "Global route after repair, shift"]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/groute_shift_hold.rpt
read_design_constraints

summary groute [area_line]

write_db $build/6_1_groute.odb
