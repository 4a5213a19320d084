# Clock arrival at the port registers against the mean arrival of their clock

source [file join [file dirname [info script]] clock_session.tcl]

read_clock_design PORT_CLOCKS_DB

# Arrival at a register clock pin
# We take the time midway between the early and the late arrival of the
# rising clock edge, as the port budgets do. The result maps each scene to a
# time in ns, and has no entry for a scene that the clock does not reach
# upright at this pin.
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ (\S+) \^(min|max) (\S+) ([v^]) \(clock (\S+)\)} $tag -> scene tag_side name edge mode]
          || $tag_side ne $side} {
        fail_check "unparsed clock arrival at [get_full_name $pin]: $tag"
      }
      if {$name ne $clock || $edge ne "^"} {
        continue
      }
      if {$mode ne "prop"} {
        fail_check "$clock is not propagated at [get_full_name $pin]"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![string is double -strict $time]} {
        fail_check "unparsed clock arrival at [get_full_name $pin]: $time"
      }
      if {$side eq "min"} {
        if {![dict exists $early $scene] || $time < [dict get $early $scene]} {
          dict set early $scene $time
        }
      } elseif {![dict exists $late $scene] || $time > [dict get $late $scene]} {
        dict set late $scene $time
      }
    }
    $paths finish
  }
  set times {}
  dict for {scene time} $early {
    if {[dict exists $late $scene]} {
      dict set times $scene [expr {($time + [dict get $late $scene]) / 2.0}]
    }
  }
  return $times
}

# Memories
# The mean counts flops only, and a memory on a port path would call for the
# wider limit of a macro, which this check does not apply.
set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_cells [$master getName]
    }
  }
}

# Clocks of the port budgets
# Scan ports and raw resets have budgets or bounds but no functional port
# paths, so they are left out.
set left_out {}
foreach port [get_ports {scan_* test_mode rst_*}] {
  lappend left_out [get_full_name $port]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_out [get_full_name $source]
  }
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $left_out} {
    continue
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set clocks {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set tag [[$paths next] tag]
    if {![regexp {^\d+ \S+ \^max (\S+) [v^] } $tag -> clock] || [sta::find_clock $clock] eq "NULL"} {
      fail_check "unparsed arrival at input $name: $tag"
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  $paths finish
  if {[llength $clocks] == 0} {
    fail_check "input $name has no clocked arrival"
  }
  foreach clock $clocks {
    dict lappend inputs $clock $port
  }
}

set outputs {}
set output_ports {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $left_out} {
    lappend output_ports $port
  }
}
foreach end [find_timing_paths -to $output_ports -path_delay max \
    -group_path_count [llength $output_ports] -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  set clock [$end target_clk]
  if {$clock eq "NULL"} {
    fail_check "output $name has no clock"
  }
  dict set outputs [get_name $clock] $name [$end pin]
}
set ended {}
dict for {clock ports} $outputs {
  lappend ended {*}[dict keys $ports]
}
foreach port $output_ports {
  if {[get_full_name $port] ni $ended} {
    fail_check "output [get_full_name $port] has no timed path"
  }
}

# Port registers of each clock, with the arrival at every flop
set scenes {slow fast}
set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    if {[get_name [$instance cell]] in $macro_cells} {
      dict set macros [get_full_name $instance] $pin
    } else {
      dict set flops [get_full_name $instance] $pin
    }
  }

  set port_registers {}
  if {[dict exists $inputs $clock_name]} {
    foreach pin [get_fanout -from [dict get $inputs $clock_name] -endpoints_only -trace_arcs enabled] {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $macros $instance]} {
        fail_check "memory $instance is on an input path of $clock_name"
      }
      if {[dict exists $flops $instance]} {
        dict set port_registers $instance 1
      }
    }
  }
  if {[dict exists $outputs $clock_name]} {
    foreach pin [get_fanin -to [dict values [dict get $outputs $clock_name]] -startpoints_only -trace_arcs enabled] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set instance [get_full_name [$pin instance]]
      if {[dict exists $macros $instance]} {
        fail_check "memory $instance is on an output path of $clock_name"
      }
      if {[dict exists $flops $instance]} {
        dict set port_registers $instance 1
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    fail_check "$clock_name: no port registers found"
  }

  set times {}
  dict for {instance pin} $flops {
    dict set times $instance [arrivals $pin $clock_name]
  }

  # Larger of 2% of the period and 300 ps
  set limit [expr {max(0.02 * [get_property $clock period], 0.300)}]

  foreach scene $scenes {
    set values {}
    dict for {instance corners} $times {
      if {![dict exists $corners $scene]} {
        fail_check "$clock_name $scene: no rising clock arrival at [dict get $flops $instance]"
      }
      lappend values [dict get $corners $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d flops, insertion delay %.3f to %.3f ns, mean %.3f ns" \
      $clock_name $scene [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

    set port_values {}
    set bad 0
    foreach instance [lsort [dict keys $port_registers]] {
      set time [dict get $times $instance $scene]
      lappend port_values $time
      if {abs($time - $mean) > $limit} {
        puts [format "FAIL %s %s: %s at %.3f ns, %+.3f ns from the clock mean, limit %.3f ns" \
          $clock_name $scene [get_full_name [dict get $flops $instance]] $time [expr {$time - $mean}] $limit]
        incr bad
      }
    }
    set low [tcl::mathfunc::min {*}$port_values]
    set high [tcl::mathfunc::max {*}$port_values]
    puts [format "%s %s %s: %d port registers at %.3f to %.3f ns, their mean %.3f ns, %+.3f to %+.3f ns from the clock mean %.3f ns, limit %.3f ns" \
      [expr {$bad ? "FAIL" : "PASS"}] $clock_name $scene [llength $port_values] $low $high \
      [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}] \
      [expr {$low - $mean}] [expr {$high - $mean}] $mean $limit]
    if {$bad} {
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
