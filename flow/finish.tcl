# Final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/6_eco.odb
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlists
# The plain netlist leaves out the fill cells, which have no logic. The one
# with supplies keeps every cell.
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v
