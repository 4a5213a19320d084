# Sign-off's port timing at one corner, as requirements at the block's pins

source $::env(FLOW_DIR)/views.tcl

set corner $::env(VIEW_CORNER)
set folders [glob -nocomplain -type d $::env(SIGNOFF_TIMING)/${corner}_*]
if {[llength $folders] != 1} {
  puts "FAIL no single $corner folder under $::env(SIGNOFF_TIMING)"
  exit 1
}
set facts [lindex $folders 0]/sta.tsv

# Sign-off's constraints and slacks
set periods {}
set uncertainty {}
set budgets {}
set slacks {}
set fh [open $facts]
foreach line [split [read $fh] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    sdc {
      set words [lrange $fields 1 end]
      set command [lindex $words 0]
      set target [lindex $words end]
      regsub {^[a-z_]+:} $target {} target
      if {$command eq "create_clock"} {
        dict set periods [lindex $words [expr {[lsearch $words -name] + 1}]] \
          [lindex $words [expr {[lsearch $words -period] + 1}]]
      } elseif {$command eq "set_clock_uncertainty"} {
        foreach side {setup hold} {
          if {[lsearch $words -$side] >= 0 || [lsearch -regexp $words {^-(setup|hold)$}] < 0} {
            dict set uncertainty $target $side [lindex $words end-1]
          }
        }
      } elseif {$command in {set_input_delay set_output_delay}} {
        set side [expr {[lsearch $words -max] >= 0 ? "max" : "min"}]
        set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
        regsub {^clocks:} $clock {} clock
        set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
        regsub {^pins:} $reference {} reference
        if {[lsearch $words -reference_pin] < 0} {
          puts "FAIL $command on $target has no reference pin: $line"
          exit 1
        }
        dict set budgets $target $side [list $clock [lindex $words 1] $reference]
      }
    }
    slack {
      lassign [lrange $fields 1 end] side role is_port slack end start
      if {$role in {setup hold}} {
        set port $start
      } elseif {$role in {{output setup} {output hold}} && $is_port} {
        set port $end
      } else {
        continue
      }
      set key [list $role $port]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
}
close $fh
if {[dict size $periods] == 0 || [dict size $budgets] == 0 || [dict size $slacks] == 0} {
  puts "FAIL $facts holds no clocks, port budgets or slacks"
  exit 1
}

# Reference arrivals at this corner
# Sign-off's budgets count from the clock arrival at a reference register,
# which it names in its constraints. We time the block again with the same
# constraints to find that arrival, late for setup and early for hold.
read_final_design $corner
set ::clock_tree_built 1
read_design_constraints
sta::worst_slack_cmd max
set arrivals {}
set references {}
dict for {port sides} $budgets {
  dict for {side entry} $sides {
    dict set references [lindex $entry 2] [lindex $entry 0]
  }
}
dict for {reference clock} $references {
  set pin [get_pins $reference]
  if {[llength $pin] != 1} {
    puts "FAIL reference pin $reference is not in the final database"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \^(min|max) (\S+) \^} [$path tag] -> tag_side tag_clock]
          || $tag_side ne $side || $tag_clock ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $arrivals $reference $side]} {
        set time [tcl::mathfunc::$side $time [dict get $arrivals $reference $side]]
      }
      dict set arrivals $reference $side $time
    }
    $paths finish
  }
  if {![dict exists $arrivals $reference max] || ![dict exists $arrivals $reference min]} {
    puts "FAIL no clock arrival at $reference"
    exit 1
  }
}

# Requirements from sign-off's slacks
# With T the period, u the uncertainty and b the budget:
#   input setup      T - u - (b + late arrival) - slack
#   input hold       (b + early arrival) - u - slack
#   output, latest   T + late arrival - u - b - slack
#   output, earliest slack + early arrival + u - b
set result $work/signoff_$corner.txt
set out [open $result w]
set count 0
dict for {key slack} $slacks {
  lassign $key role port
  if {![dict exists $budgets $port]} {
    continue
  }
  foreach side {max min} {
    lassign [dict get $budgets $port $side] clock budget reference
    set period [dict get $periods $clock]
    set late [dict get $arrivals $reference max]
    set early [dict get $arrivals $reference min]
    set setup_margin [dict get $uncertainty $clock setup]
    set hold_margin [dict get $uncertainty $clock hold]
    if {$role eq "setup" && $side eq "max"} {
      puts $out [format "setup %s %.4f" $port [expr {$period - $setup_margin - ($budget + $late) - $slack}]]
    } elseif {$role eq "hold" && $side eq "min"} {
      puts $out [format "hold %s %.4f" $port [expr {$budget + $early - $hold_margin - $slack}]]
    } elseif {$role eq "output setup" && $side eq "max"} {
      puts $out [format "clock_to_output_max %s %.4f" $port [expr {$period + $late - $setup_margin - $budget - $slack}]]
    } elseif {$role eq "output hold" && $side eq "min"} {
      puts $out [format "clock_to_output_min %s %.4f" $port [expr {$slack + $early + $hold_margin - $budget}]]
    } else {
      continue
    }
    incr count
  }
}
dict for {reference sides} $arrivals {
  puts $out [format "reference %s %.4f %.4f" $reference [dict get $sides min] [dict get $sides max]]
}
close $out
puts "readback_signoff: $result, $count port figures from $facts"

# The same figures from our timing of each port
# Sign-off names only the worst start of each endpoint, so an input that
# shares its endpoints with worse paths is missing or understated there. Here
# an input's requirement follows from its arrival and its worst slack over
# every path that starts there, and an output's times are its arrivals.
set result $work/retimed_$corner.txt
set out [open $result w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $budgets $name]} {
    continue
  }
  set clock [lindex [dict get $budgets $name max] 0]
  set period [dict get $periods $clock]
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if {[sta::port_direction $port] eq "input"} {
    set late [lindex [port_arrival $port max] 0]
    set early [lindex [port_arrival $port min] 0]
    if {$late eq "" || $early eq "" || $setup_slack eq "INF" || $hold_slack eq "INF"} {
      continue
    }
    puts $out [format "setup %s %.4f" $name \
      [expr {$period - [dict get $uncertainty $clock setup] - $late - $setup_slack}]]
    puts $out [format "hold %s %.4f" $name [expr {$early - [dict get $uncertainty $clock hold] - $hold_slack}]]
  } else {
    set late [lindex [port_arrival $port max] 0]
    set early [lindex [port_arrival $port min] 0]
    if {$late eq "" || $early eq ""} {
      continue
    }
    puts $out [format "clock_to_output_max %s %.4f" $name $late]
    puts $out [format "clock_to_output_min %s %.4f" $name $early]
  }
  incr count
}
close $out
puts "readback_signoff: $result, $count ports timed again"
