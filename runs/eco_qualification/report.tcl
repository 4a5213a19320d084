# Timing, clock wires and route state of one database

source $::env(FLOW_DIR)/common.tcl
source [file dirname [info script]]/timing.tcl

set label $::env(REPORT_LABEL)
set folder $::env(REPORT_DIR)
read_libraries
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_design_constraints
set_parasitics
file mkdir $folder

extract_db $::env(REPORT_DB) $folder/$label
read_extraction $folder/$label
clock_wires $folder/${label}_clocks.txt

check_antennas -report_file $folder/${label}_antenna.rpt
set fh [open $folder/${label}_route.txt w]
puts $fh "antenna_violations [ant::antenna_violation_count]"
puts $fh "unrouted_nets [llength [unrouted_nets]]"
puts $fh "electrical_violations [electrical_violations]"
close $fh

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $folder/${label}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $folder/${label}_hold.rpt
slack_table $folder/${label}_timing.txt $label
