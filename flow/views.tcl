# Final database and its parasitics, for the view sessions

source $::env(FLOW_DIR)/common.tcl

set views $build/views
set work $build/views/work
file mkdir $views $work
set corners {slow typ fast}

# Cell and memory timing at one corner, or at all three as scenes
proc read_corner_libraries {corner} {
  if {$corner eq "all"} {
    read_libraries
    return
  }
  set column [expr {[lsearch -exact $::corners $corner] + 2}]
  read_liberty $::env(STDCELL_LIB_[string toupper $corner])
  foreach view [memory_views] {
    read_liberty [lindex $view $column]
  }
}

proc read_final_design {corner} {
  read_corner_libraries $corner
  read_db $::build/6_final.odb
  if {$corner eq "all"} {
    foreach scene $::corners {
      read_spef -corner $scene $::views/aligner_$scene.spef
    }
  } else {
    read_spef $::views/aligner_$corner.spef
  }
}

# Port timing
# Each input port's arrival and each output port's required time, by scene,
# clock, edge and side, in ns. Both follow from the port delays alone, so two
# sessions that read the same constraints write the same lines.
proc port_timing {file} {
  sta::worst_slack_cmd max
  set lines {}
  foreach input [all_inputs] {
    set port [get_full_name $input]
    set vertex [lindex [[sta::get_port_pin_error pin $input] vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ (\S+) [v^](min|max) (\S+) ([v^])} [$path tag] -> scene tag_side clock clock_edge]} {
            continue
          }
          lappend lines [format "input %s %s %s %s %s %s %.6f" $port $scene $clock $clock_edge $edge $side \
            [sta::time_sta_ui [$path arrival]]]
        }
        $paths finish
      }
    }
  }
  foreach side {max min} {
    foreach end [sta::find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 100] {
      if {![$end is_output_delay]} {
        continue
      }
      regexp {^\d+ (\S+) } [[$end path] tag] -> scene
      lappend lines [format "output %s %s %s %s %s %.6f" [get_full_name [$end pin]] $scene \
        [get_full_name [$end target_clk]] [$end end_transition] $side \
        [sta::time_sta_ui [$end data_required_time]]]
    }
  }
  set lines [lsort -unique $lines]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  return [llength $lines]
}

# Latest or earliest arrival at a port, over both edges, and its clock
proc port_arrival {port side} {
  set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
  set found ""
  set clocks {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [v^](min|max) (\S+) \^} [$path tag] -> tag_side clock] || $tag_side ne $side} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
      lappend clocks $clock
    }
    $paths finish
  }
  if {$found eq ""} {
    return ""
  }
  list $found [lsort -unique $clocks]
}
