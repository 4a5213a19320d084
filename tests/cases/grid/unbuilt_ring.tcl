# The pdn stage's grid held against a request that adds a ring on Metal5 and TopMetal1, which the grid does not have, so that the check must report: VDD has no RING shapes on Metal5
source $::env(FLOW_DIR)/grid_shapes.tcl
read_db $::env(BUILD)/3_pdn.odb
set counts [grid_shapes [ord::get_db_block]]
set faults [grid_shape_faults $counts {{Metal1 FOLLOWPIN} {Metal5 STRIPE} {TopMetal1 STRIPE} {Metal5 RING} {TopMetal1 RING}}]
foreach fault $faults {
  puts "FAIL $fault"
}
exit [expr {[llength $faults] > 0}]
