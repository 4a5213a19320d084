# Port figures of the block at one corner, as sign-off times it

source $::env(FLOW_DIR)/views.tcl

set corner $::env(VIEW_CORNER)
read_final_design $corner
set ::clock_tree_built 1

# Figures at every data port
# The full constraints, with the specification's drivers. Without
# uncertainty, an input's setup and hold requirements and an output's clock
# to output times count from the clock edge at the block's clock port, which
# is what the model's arcs mean under an empty top.
read_design_constraints
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_full_name $clock] [get_property $clock period]
}

set target $work/target_$corner.txt
set out [open $target w]
set count 0
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lassign [port_arrival $port max] late clocks
  lassign [port_arrival $port min] early
  if {$late eq "" || $early eq ""} {
    continue
  }
  if {[sta::port_direction $port] eq "input"} {
    set setup_slack [get_property $port slack_max]
    set hold_slack [get_property $port slack_min]
    if {$setup_slack eq "INF" || [llength $clocks] != 1} {
      continue
    }
    set period [dict get $periods [lindex $clocks 0]]
    puts $out [format "setup %s %.5f" $name [expr {$period - $late - $setup_slack}]]
    if {$hold_slack ne "INF"} {
      puts $out [format "hold %s %.5f" $name [expr {$early - $hold_slack}]]
    }
  } else {
    puts $out [format "clock_to_output_max %s %.5f" $name $late]
    puts $out [format "clock_to_output_min %s %.5f" $name $early]
  }
  incr count
}
close $out
if {$count == 0} {
  fail "no port figures at $corner"
}
puts "Port figures: $target, $count ports"
