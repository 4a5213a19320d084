# Clock trees and timing repair

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/4_place.odb
read_design_constraints
set_parasitics
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Memory clock pins
# We take the memories off the clock while the tree is built and hang each one
# on the register tree afterwards. Left on, the tree builder gives
# them a macro tree of their own, clocked well apart from the flops that
# launch and capture their data.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_property $source name]] getNet]
    dict set clock_nets $net [get_property $clock name]
  }
}
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[dict exists $clock_nets $net]} {
        lappend memory_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $clock_nets $net]]
        $iterm disconnect
      }
    }
  }
}
if {[llength $memory_pins] == 0} {
  fail "found no memory clock pins"
}

# Trunk estimate
# Clock nets that reach no register directly, the trunk and the inner levels
# of the trees, are routed on Metal4 and Metal5 at global route, and the
# estimator gives the clock values to exactly those nets.
set_wire_rc -clock -layers {Metal4 Metal5}

# Trees
# We build the trees ourselves rather than with clock_tree_synthesis. Its
# H-tree halves the sinks at every level, which put 16 buffers between the
# port and a flop in run 9 (2.45 to 2.88 ns), and it left 16 loads on the root
# net of the register file's count clock. Here no net carries more than
# CTS_FANOUT loads, and every flop of a domain sits the same number of levels
# below its root. Every buffer starts at the smallest of CTS_BUFFER_SIZES and
# is sized once the tree stands.
source $::env(FLOW_DIR)/trees.tcl
array set tree [list fanout $::env(CTS_FANOUT) spare 1 buffer clkbuf_tree net clknet_tree type CLOCK count 0 \
  sizes [lmap name $::env(CTS_BUFFER_SIZES) {[ord::get_db] findMaster $name}]]

# Roots and trunks
# The root buffers sit beside the clock ports in the north notch, so that the
# port's weak driver sees a short wire only. The first root drives the centre
# buffer of the ungated flops and taps for up to eight clock gates each. A
# clock with gates gets a second root for the gates of the largest domains
# (the peak estimator and the loop update), whose wires are the longest, so
# that they start early. A gate drives only buffers placed beside it, each
# with a share of its flops.
set core_top [[$block getCoreArea] yMax]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_property [lindex [get_property $clock sources] 0] name]]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set root_y [expr {$core_top - [ord::microns_to_dbu 5]}]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  set gates {}
  set flops {}
  foreach iterm $loads {
    if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  set first $tree(count)

  set root_net [add_buffer $port_net $port_x $root_y]
  set points [pin_points $flops]
  lassign [centre $points] x y
  set levels [expr {[llength $gates] > 0 ? $::env(CTS_DIRECT_LEVELS) : [least_levels [llength $flops]]}]
  grow [add_buffer $root_net $x $y] $points $levels

  if {[llength $gates] > 0} {
    set large {}
    set tapped {}
    foreach iterm $gates {
      set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
      if {[llength [$gated_net getITerms]] - 1 >= $::env(CTS_LARGE_DOMAIN)} {
        lappend large $iterm
      } else {
        lappend tapped $iterm
      }
    }
    if {[llength $large] > $tree(fanout)} {
      fail "[llength $large] large clock gate domains on one root"
    }
    if {[llength $large] > 0} {
      set large_net [add_buffer $port_net [expr {$port_x - [ord::microns_to_dbu 10]}] $root_y]
      foreach iterm $large {
        $iterm connect $large_net
      }
    }
    set taps [expr {int(ceil([llength $tapped] / double($tree(fanout))))}]
    foreach group [split_points [pin_points $tapped] $taps] {
      lassign [centre $group] x y
      set tap [add_buffer $root_net $x $y]
      foreach point $group {
        [lindex $point 0] connect $tap
      }
    }
    foreach iterm $gates {
      set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
      set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gated_net getFirstOutput]]
      foreach sink $sinks {
        $sink disconnect
      }
      lassign [$iterm getAvgXY] found x y
      set groups [expr {int(ceil([llength $sinks] / double([carry [expr {$::env(CTS_GATED_LEVELS) + 1}]])))}]
      if {$groups > $tree(fanout)} {
        fail "[$gated_net getName] has too many flops for CTS_GATED_LEVELS"
      }
      foreach group [split_points [pin_points $sinks] $groups] {
        grow [add_buffer $gated_net $x $y] $group $::env(CTS_GATED_LEVELS)
      }
    }
  }
  summary cts [format "%s tree: %d buffers, %d flops and %d clock gates" [get_name $clock] \
    [expr {$tree(count) - $first}] [llength $flops] [llength $gates]]
}

# Memories on the register tree
# Each memory clock pin gets a buffer of its own beside it, fed from the
# nearest net of its own clock that feeds leaf buffers and has a load to
# spare. The memory then sees its clock about when the flops around it do.
# On a leaf net itself its clock came up to 0.4 ns late, through the long
# wire from the leaf buffer, and the read path, which binds, lost that time.
# Hung on the feeding net directly, as before, a memory 440 um from its
# driver saw 194 ps of clock slew at the typical corner once the feeding
# buffers drive full leaves. A net behind a clock gate would stop the
# memory's clock, so only plain buffer paths to the port count.
proc clock_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} {
    return $port_of_net($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        set port [clock_port $input]
      }
    }
  }
  set port_of_net($net) $port
  return $port
}

set feeders {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [clock_port $leaf] eq ""} {
    continue
  }
  set feeder [[[$driver getInst] findITerm A] getNet]
  if {$feeder ne "NULL" && [llength [$feeder getBTerms]] == 0} {
    dict set feeders [$feeder getName] [clock_port $leaf]
  }
}

set max_fanout $::env(CTS_FANOUT)
foreach entry $memory_pins {
  lassign $entry inst_name pin_name clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net_name port} $feeders {
    set net [$block findNet $net_name]
    if {$port ne $clock || [llength [$net getITerms]] > $max_fanout} {
      continue
    }
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no net of the $clock tree has a load to spare for $inst_name"
  }
  $iterm connect [add_buffer $best $x $y]
  summary cts [format "%s/%s on %s, %.1f um from its nearest pin" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Tree buffer sizes
# Each tree buffer takes the next of CTS_BUFFER_SIZES while the clock slew at
# any of its loads is over CTS_SLEW at the typical corner (sign-off allows
# 150 ps at register clock pins) or the delay from its input to its latest
# load is over CTS_STAGE_DELAY at the slow corner. A leaf over eight close
# flops stays small, a buffer with a long wire grows. Without the delay
# bound the sparse branches lagged the dense ones at every level, and the
# skew grew from 0.34 ns to 0.50 to 0.60 ns in trials.
set tree_insts {}
for {set index 1} {$index <= $tree(count)} {incr index} {
  lappend tree_insts [$block findInst clkbuf_tree_$index]
}
set_propagated_clock [all_clocks]
set passes [size_tree $tree_insts [sta::find_scene typ] $::env(CTS_SLEW) $::env(CTS_STAGE_DELAY)]
summary cts "Tree buffers after $passes sizing passes: [buffer_counts $tree_insts]"

# Legalization of the tree
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose
write_db $build/5_1_cts.odb

# Propagated clocks
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree exists.
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# As at placement, the scan enable and the test mode are set free while the
# resizer works, so that the shift paths get their hold repair along with the
# functional ones.
report_worst_slack -max
summary cts [slack_line "Before repair, functional"]

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
# Long nets get their repeaters first, so that the hold repair sees the wires
# as they will stay. In run 8 the design rules were repaired after the hold
# buffers, and hold went from met to -0.078 ns at the fast corner.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
set hold_buffers [hold_buffer_count]

# Shift mode hold
# Both modes constrain the same clocks and ports, so reading the shift
# constraints replaces the functional ones, and reading the functional ones
# again restores them.
read_design_constraints $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
set shift_hold_buffers [expr {[hold_buffer_count] - $hold_buffers}]
read_design_constraints
unset_case_analysis $test_ports

# Hold buffers go in beside the drivers, and on the nets to distant memories
# they can drive most of the wire, so the design rules are repaired once more,
# and the hold misses that this makes are repaired again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set count [hold_buffer_count]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
incr hold_buffers [expr {[hold_buffer_count] - $count}]
set_case_analysis 0 $test_ports

# Memory pins
# These edits go to the database directly, after the last repair: the
# resizer stopped on them at global route (EST-0104, inconsistent parasitics).
summary cts "Buffers at memory outputs: [memory_output_buffers $::env(MEMORY_OUTPUT_SPAN) $::env(MEMORY_OUTPUT_BUFFER) cts]"
summary cts "Delay cells at memory inputs: [memory_input_hold $::env(MEMORY_HOLD_MARGIN) $::env(HOLD_DELAY_CELL) $::env(MEMORY_SETUP_FLOOR) cts]"

# Legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
# The register skew counts scan flops only. The clock gates and the memories,
# which report_clock_skew takes in, are timed by their own checks.
proc register_skew {} {
  foreach clock [all_clocks] {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match sg13g2_sdf* [[[$pin instance] cell] name]]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    summary cts [format "%s, %d flops: insertion delay %.3f to %.3f ns late, %.3f to %.3f ns early, skew %.3f ns late, %.3f ns early" \
      [get_name $clock] [llength $late] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end] \
      [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $early end] - [lindex $early 0]}]]
  }
}

summary cts [area_line]
summary cts "Hold buffers: $hold_buffers functional, $shift_hold_buffers more for shift"
summary cts [slack_line "After repair, functional"]
foreach line [reset_tree_lines] {
  summary cts $line
}
register_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt

# The skew report names no clocks, because its -clocks option fails in this
# version of OpenSTA.
set fh [open $build/reports/cts_clocks.rpt w]
foreach scene {slow fast} {
  utl::teeStringBegin
  report_clock_latency -scenes $scene
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  puts $fh [utl::teeStringEnd]
}
close $fh

read_design_constraints $::env(SDC_SHIFT)
summary cts [slack_line "After repair, shift"]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/cts_shift_hold.rpt

write_db $build/5_cts.odb
