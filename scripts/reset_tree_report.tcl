# Figures of both resets in a placed or later database

source $::env(FLOW_DIR)/common.tcl

set database $build/6_1_groute.odb
if {[info exists ::env(RESET_TREE_DB)]} {
  set database $::env(RESET_TREE_DB)
}
if {![file exists $database]} {
  fail "$database is missing"
}

# Design as the stage that wrote it saw it, on the placement estimate
# Clocks are propagated once the database holds a clock tree.
read_libraries
read_db $database
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clkbuf_tree_1] ne "NULL"}]
read_design_constraints
set_parasitics
if {$::clock_tree_built} {
  set_wire_rc -clock -layers [split $::env(CLOCK_TRUNK_LAYERS) -]
}
estimate_parasitics -placement

puts "[file tail $database], placement estimate, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
foreach line [reset_tree_lines] {
  puts $line
}
