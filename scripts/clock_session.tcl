# Clock reports' design session

source $::env(FLOW_DIR)/common.tcl

proc fail_check {message} {
  puts "FAIL $message"
  exit 1
}

# Design with propagated clocks on the placement estimate
# The database is the tree stage's unless the named variable gives another.
# Clock layers, when given, take the clock wires' values at those layers, as
# the tree stage does.
proc read_clock_design {database_variable {clock_layers ""}} {
  set database $::build/5_cts.odb
  if {[info exists ::env($database_variable)]} {
    set database $::env($database_variable)
  }
  if {![file exists $database]} {
    fail_check "$database is missing"
  }

  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_design_constraints
  set_propagated_clock [all_clocks]
  set_parasitics
  if {$clock_layers ne ""} {
    set_wire_rc -clock -layers [split $clock_layers -]
  }
  estimate_parasitics -placement

  # The timer finds arrivals only when a report asks for them, so we ask for
  # the worst slack first.
  sta::worst_slack_cmd max
}
