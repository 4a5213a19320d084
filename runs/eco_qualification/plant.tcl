# Late change planted in a copy of the routed database

source $::env(FLOW_DIR)/common.tcl
source [file dirname [info script]]/timing.tcl

set case $::env(PLANT_CASE)
set work $::env(PLANT_DIR)
read_libraries
read_db $::env(SOURCE_DB)
set ::clock_tree_built 1
read_design_constraints
set_parasitics
set block [ord::get_db_block]
read_extraction $::env(SOURCE_EXTRACTION)
file mkdir $work
set log [open $work/changes.txt w]

proc note {line} {
  puts $line
  puts $::log $line
}

# Drive strengths of each cell family that placement may use
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sg13g2_.*)_(\d+)$} $name -> family drive] && $name ni $::env(PLACE_DONT_USE)} {
      dict lappend families $family $drive
    }
  }
}

proc path_pins {path_end} {
  lmap point [get_property $path_end points] {get_property $point pin}
}

proc pin_instance {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

proc destroy_signal_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Cells to weaken
# On the worst setup paths at the slow corner, in turn, the cells whose
# weakest sibling costs the endpoint most, a few a path. Light loads hide
# most of a weaker drive, so each candidate is tried in place. The chosen
# cells stay weak while later paths are tried, and get their own masters
# back at the end, for the edits proper.
proc weakest_cells {count per_path} {
  # A trial retimes the block, and the path objects do not survive it.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set outputs {}
    foreach pin [lrange [path_pins $path_end] 1 end-1] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_cells -of_objects $pin]
      }
    }
    lappend paths [list [get_property $path_end endpoint] $outputs]
  }
  set chosen [dict create]
  foreach path $paths {
    lassign $path endpoint outputs
    set slack [get_property $endpoint slack_max]
    set trials {}
    foreach cell $outputs {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[dict exists $chosen [$inst getName]]
          || ![regexp {^(sg13g2_.*)_(\d+)$} $master -> family drive] || ![dict exists $::families $family]} {
        continue
      }
      set smallest [tcl::mathfunc::min {*}[dict get $::families $family]]
      if {$smallest >= $drive} {
        continue
      }
      replace_cell $cell ${family}_$smallest
      lappend trials [list $cell $master ${family}_$smallest [expr {$slack - [get_property $endpoint slack_max]}]]
      replace_cell $cell $master
    }
    foreach trial [lrange [lsort -real -decreasing -index 3 $trials] 0 [expr {$per_path - 1}]] {
      lassign $trial cell master weak loss
      if {$loss <= 0.0} {
        break
      }
      replace_cell $cell $weak
      dict set chosen [[sta::sta_to_db_inst $cell] getName] [list $cell $master $weak $slack [get_full_name $endpoint] $loss]
      if {[dict size $chosen] == $count} {
        break
      }
    }
    if {[dict size $chosen] == $count} {
      break
    }
  }
  dict for {name entry} $chosen {
    replace_cell [lindex $entry 0] [lindex $entry 1]
  }
  dict values $chosen
}

# Hold buffers to take out
# On each of the worst hold paths at the fast corner, the hold buffer nearest
# the endpoint whose nets reach no port, one buffer a path.
proc hold_buffers {count} {
  set chosen [dict create]
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    set last ""
    foreach pin [lrange [path_pins $path_end] 1 end-1] {
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || ![string match hold* [$inst getName]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      if {[llength [$in_net getBTerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        set last [list $inst [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$last ne "" && ![dict exists $chosen [[lindex $last 0] getName]]} {
      dict set chosen [[lindex $last 0] getName] $last
      if {[dict size $chosen] == $count} {
        break
      }
    }
  }
  dict values $chosen
}

# Choices on the routed timing, before any edit
if {$case eq "repair"} {
  set weakened [weakest_cells $::env(WEAKENED_CELLS) $::env(CELLS_PER_PATH)]
  set removed [hold_buffers $::env(REMOVED_HOLD_BUFFERS)]
} elseif {$case eq "beyond"} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set chain_slack [get_property $path_end slack]
} else {
  fail "unknown case $case"
}

# Edits, with the global routes of the touched nets made again
# The global routes are set up as in the eco stage. The detailed wires of
# every touched net are removed, so the eco stage has to route them.
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$case eq "repair"} {
  foreach entry $weakened {
    lassign $entry cell master weak slack endpoint loss
    set inst [sta::sta_to_db_inst $cell]
    replace_cell $cell $weak
    destroy_signal_wires $inst
    note [format "weakened %s %s -> %s, on the path to %s (%.3f ns when tried), %.3f ns lost alone on the routed wires" \
      [$inst getName] $master $weak $endpoint $slack $loss]
  }

  # The buffer's loads go back on its input net, as before the buffer.
  foreach entry $removed {
    lassign $entry inst slack endpoint
    set name [$inst getName]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$out_net getITerms] [$inst findITerm X]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    set master [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
    note [format "removed %s (%s), %d loads back on %s, on the path to %s at %.3f ns" \
      $name $master [llength $loads] [$in_net getName] $endpoint $slack]
  }
} else {
  # Buffers in series in front of the endpoint, legalized with every other
  # cell locked in its place
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  lassign [$iterm getAvgXY] ok x y
  remove_fillers
  set chain {}
  for {set index 1} {$index <= $::env(CHAIN_LENGTH)} {incr index} {
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend chain [insert_cell $::env(CHAIN_BUFFER) late_chain$index $net $iterm $x $y]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $chain} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  note [format "chained %d %s in front of %s, at %.3f ns before" \
    $::env(CHAIN_LENGTH) $::env(CHAIN_BUFFER) $endpoint $chain_slack]
}

global_route -end_incremental
close $log
write_db $::env(PLANTED_DB)
