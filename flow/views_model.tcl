# Raw timing model of the block at one corner

source $::env(FLOW_DIR)/views.tcl

set corner $::env(VIEW_CORNER)
read_final_design $corner
set ::clock_tree_built 1

# Functional constraints without the input drivers
# The chip's own drivers reach the block's pins through its timing of the
# model, so a driving cell left in would count them twice.
set fh [open $::env(SDC_FUNC)]
set lines [split [read $fh] \n]
close $fh
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  fail "$::env(SDC_FUNC) has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, expected one"
}
set sdc $work/func_model.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out
read_design_constraints $sdc

# Raw model
# write_timing_model sets the derates aside, so this model lacks the block's
# on-chip variation. views_calibrate.tcl moves its arcs onto the figures of
# views_target.tcl.
set raw $work/aligner_${corner}_raw.lib
write_timing_model -library_name aligner_$corner -cell_name $top $raw
puts "Raw timing model: $raw"
