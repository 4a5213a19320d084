# Power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/supply_shorts.tcl
source $::env(FLOW_DIR)/grid_shapes.tcl

read_libraries
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Supply connections
# The array supply of the memories joins the logic supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# At 60 mW and 1.2 V the block draws 50 mA. Spread evenly over the rows, a
# Metal1 rail (0.44 um, 0.31 ohm/um) carries about 0.1 uA/um, which drops well
# under 1 mV between straps. The pitch is set by hot spots instead, such as the
# port buffers packed into the top row of the notch, a few mA on one rail. With
# the straps of a net 100 um apart, a cluster midway sees 0.31 * 50 / 2 = 7.7
# ohm, and 4 mA drops 31 mV (2.6%). At 50 um it sees 3.9 ohm and half the drop,
# well inside the 3% budget. The TopMetal1 straps are 4 um wide, so that the via
# stacks under them block 16% of the Metal2 and Metal4 tracks. Metal5 straps
# every 30.24 um always cross the 38.8 um band of VDD! pins of each memory.
#
# The block has no ring. The chip lands on the TopMetal1 straps from
# TopMetal2 wherever its straps cross the block, so every strap is fed along
# its length and a ring would carry no current. The straps and rails end at
# the core boundary.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
  -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# These lie in a grid of their own, because pdngen looks for the rail
# connections on the first strap layer above the rails and Metal5 runs parallel
# to them. The via stacks from the rails to TopMetal1 land on Metal5 too, so a
# strap that crosses a rail of the other net shorts to the landing there. The
# straps therefore run midway between rails: their pitch is eight rows, the
# two nets lie four rows apart, and the offset (to the strap's centre) is two
# and a half rows.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_per_pitch [expr {$::env(STRAP_M5_PITCH) / $row_height}]
if {abs($rows_per_pitch - round($rows_per_pitch)) > 1e-6 || int(round($rows_per_pitch)) % 2} {
  fail "STRAP_M5_PITCH $::env(STRAP_M5_PITCH) is not an even number of $row_height um rows"
}
set m5_offset [expr {2.5 * $row_height}]
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
  -offset $m5_offset
add_pdn_connect -grid upper -layers {Metal5 TopMetal1}

# Memories
# Their supply pins run north-south on Metal4, so Metal5 straps across them
# take the supply down.
define_pdn_grid -name memories -macro -cells [list $::env(BUFFER_MACRO) $::env(CODE_MACRO)] \
  -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
  -offset [expr {$::env(STRAP_M5_PITCH) / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Grid shapes against the request
# pdngen trims away a shape that no via joins to the rest of its net and says
# nothing in the log, so each net must hold exactly the kinds of shape asked
# for above.
set grid_request {{Metal1 FOLLOWPIN} {Metal5 STRIPE} {TopMetal1 STRIPE}}
set grid_counts [grid_shapes $block]
file mkdir $build/reports
set fh [open $build/reports/power_grid_shapes.rpt w]
puts $fh [grid_shape_table $grid_counts]
close $fh
puts [grid_shape_table $grid_counts]
set faults [grid_shape_faults $grid_counts $grid_request]
if {[llength $faults] > 0} {
  fail "the power grid is not what the script asks for:\n[join $faults \n]"
}

set shorts [supply_shorts $block]
if {[llength $shorts] > 0} {
  fail "the power grid shorts VDD to VSS:\n[join $shorts \n]"
}

# Supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  set report $build/reports/power_grid_$net.rpt
  file mkdir [file dirname $report]
  file delete $report
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report} message]} {
    fail "check_power_grid on $net: $message, see $report"
  }
}

write_db $build/3_pdn.odb
