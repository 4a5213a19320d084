# Timing and design-rule repair on the routed database

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build/6_route.odb
set ::clock_tree_built 1
read_design_constraints
set_parasitics
set block [ord::get_db_block]
file mkdir $build/eco
set timing_table $build/reports/eco_timing.tsv
file delete $timing_table

# Extraction
# The extraction runs in a session of its own. It changes the routed wires in
# memory, and the router then stops on them (DRT-1010, a non-orthogonal wire)
# when it is asked to keep them.
# The port budgets choose their reference register, the one nearest the mean
# clock arrival, when the constraints are read, so the constraints are read
# again over every extraction, as sign-off reads them over its own. With the
# register chosen on the placement estimate, the stage read a port hold path
# of run 17 at -0.027 ns that sign-off read at +0.011 ns, and repaired it
# with 241 cells.
proc extract_corners {db} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_DIR) $::build/eco
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_parasitics {}
  read_design_constraints
}

# Parasitics of the routed nets from the extraction, and of the given nets
# (new, or with pins added, removed or moved since) from their placement
# The placement estimate comes first, because the resizer estimates each net
# that it changes only once such an estimate was made in the session. Without
# one, the nets of its new cells had no parasitics at all in run 9: the stage
# read -0.125 ns after its repair and -1.842 ns once those nets were routed.
# Edits made outside the resizer (our own cells, legalization) leave the
# estimator out of step (EST-0104 at the next repair), and a fresh estimate
# with the extraction read over it sets it right.
proc read_parasitics {nets} {
  estimate_parasitics -placement
  foreach scene {slow typ fast} {
    read_spef -corner $scene $::build/eco/$scene.spef
  }
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      fail "no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
}

proc misses {} {
  expr {[electrical_violations] > 0
        || [sta::worst_slack_scene [sta::find_scene slow] max] < 0
        || [sta::worst_slack_scene [sta::find_scene fast] min] < 0}
}

proc shift_hold_misses {} {
  read_design_constraints $::env(SDC_SHIFT)
  set slack [sta::worst_slack_scene [sta::find_scene fast] min]
  read_design_constraints
  expr {$slack < 0}
}

# Worst slack by corner, mode, check and path group
# Each endpoint counts once, with its worst path, as in sign-off's timing
# tables. The path is a port path when it starts at an input port or ends at
# an output port, so a port path behind a worse path to the same register
# counts for the other group, as it does there. The search widens its slack
# window until it has found both groups.
proc path_group {path_end} {
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[$pin is_top_level_port]} {
      return port
    }
  }
  return other
}

proc worst_by_group {scene side} {
  set worst_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  foreach window {0.5 2.0 10.0 1e6} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$worst_slack + $window}]] {
      set group [path_group $path_end]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {[dict size $worst] == 2} {
      return $worst
    }
  }
  set missing {}
  foreach group {port other} {
    if {![dict exists $worst $group]} {
      lappend missing $group
    }
  }
  fail "found no $side path in the [join $missing { and }] group at the $scene corner"
}

# The table is written to a temporary name first, so that a stage that
# stops leaves none behind.
proc write_timing_table {path} {
  set lines [list [join {corner mode check group slack_ns startpoint endpoint} \t]]
  foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_design_constraints $sdc
    foreach scene {slow typ fast} {
      foreach {check side} {setup max hold min} {
        set worst [worst_by_group $scene $side]
        foreach group {port other} {
          lassign [dict get $worst $group] slack start end
          lappend lines [join [list $scene $mode $check $group [format %.4f $slack] $start $end] \t]
        }
      }
    }
  }
  read_design_constraints
  set fh [open $path.new w]
  puts $fh [join $lines \n]
  close $fh
  file rename -force $path.new $path
  summary eco "Worst slack by corner, mode, check and group: [file tail $path]"
}

# Well spacing beside the memories
# A memory's n-well reaches its east edge near the top, and a row cell 2 um
# away leaves 1.76 um of p-well between the wells, under the 1.8 um of rule
# NW.b1 (53 misses in run 7). Rows that end closer than the clearance to a
# memory lose whole sites at that end, and the cells on those sites move.
# With apply 0 the procedure only counts the row ends.
proc trim_rows_at_macros {clearance apply} {
  set block [ord::get_db_block]
  set clear [ord::microns_to_dbu $clearance]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set strips {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set width [$site getWidth]
    set lx [$box xMin]
    set ux [$box xMax]
    foreach macro $macros {
      if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} {
        continue
      }
      set gap [expr {$lx - [$macro xMax]}]
      if {$gap >= 0 && $gap < $clear} {
        set new_lx [expr {$lx + (($clear - $gap + $width - 1) / $width) * $width}]
        lappend strips [list $lx [$box yMin] $new_lx [$box yMax]]
        set lx $new_lx
      }
      set gap [expr {[$macro xMin] - $ux}]
      if {$gap >= 0 && $gap < $clear} {
        set new_ux [expr {$ux - (($clear - $gap + $width - 1) / $width) * $width}]
        lappend strips [list $new_ux [$box yMin] $ux [$box yMax]]
        set ux $new_ux
      }
    }
    if {$apply && ($lx != [$box xMin] || $ux != [$box xMax])} {
      set name [$row getName]
      set orient [$row getOrient]
      set y [lindex [$row getOrigin] 1]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $lx $y $orient HORIZONTAL [expr {($ux - $lx) / $width}] $width
    }
  }
  return $strips
}

extract_corners $build/6_route.odb
summary eco [slack_line "Extracted, functional"]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
summary eco "Electrical violations: [electrical_violations]"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_before_electrical.rpt

set row_ends [llength [trim_rows_at_macros $::env(WELL_CLEARANCE) 0]]
summary eco "Row ends closer than $::env(WELL_CLEARANCE) um to a memory: $row_ends"
# Extraction drops the router's patches from the database in memory, so an
# unchanged database is passed on as a copy of the routed one. The copy keeps
# the routed database's time, older than the stage's stamp, so it is touched,
# or make would run the stage again at every call.
if {![misses] && ![shift_hold_misses] && $row_ends == 0} {
  summary eco "Nothing to repair"
  write_timing_table $timing_table
  file copy -force $build/6_route.odb $build/6_eco.odb
  file mtime $build/6_eco.odb [clock seconds]
  exit
}

# ECO_REPAIR=0 passes the routed database on unchanged, for a quick sign-off
# run on it.
if {!$::env(ECO_REPAIR)} {
  summary eco "Repair skipped (ECO_REPAIR=0)"
  write_timing_table $timing_table
  file copy -force $build/6_route.odb $build/6_eco.odb
  file mtime $build/6_eco.odb [clock seconds]
  exit
}

# Cells and pins before the change
# A net is routed again when any of its pins belongs to a new, resized or
# moved cell, or when it gained or lost a pin.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
proc changed_nets {before} {
  set after [net_signatures]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $after $name]
        && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name])} {
      lappend changed $net
    }
  }
  return $changed
}
set before [net_signatures]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# Wide clock nets
# The tree builder drives a gated clock with few sinks from one buffer, which
# can exceed the fanout limit of 8 (16 on the register file's count clock in
# run 8). We add copies of such a buffer beside it, each driving a share of
# the sinks taken in order along the row, so the tree keeps its depth.
# Antenna diodes are no sinks and stay on the net. Counted as loads, the route
# stage's 5 diodes on clknet_tree_943 with its 7 gates had the net split,
# although no change touched it.
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit || ![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set ordered {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ordered [list $iterm [expr {$y * 100000 + $x}]]
    }
    set ordered [lmap entry [lsort -integer -index 1 $ordered] {lindex $entry 0}]
    set groups [expr {([llength $ordered] + $limit - 1) / $limit}]
    set share [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set name "[$inst getName]_split$group"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set moved [lrange $ordered [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
      lassign [[[lindex $moved 0] getInst] getLocation] x y
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# Repair
keep_reset_trees 1
remove_fillers
set strips [trim_rows_at_macros $::env(WELL_CLEARANCE) 1]
set displaced {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend displaced [$inst getName]
      break
    }
  }
}
summary eco "Cells on the removed sites: [llength $displaced]"

# Global routing as in the global-route stage
# With the default layers the incremental route guided the clock trunks onto
# Metal2 and Metal3, and the detailed router routed them again there. In run
# 12 clknet_tree_2 went from 2,459 to 1,400 um and from 0.234 to 0.136 pF at
# the fast corner, the correlator's launch clock arrived 0.16 ns earlier, and
# hold at the estimator's sample registers fell from +0.09 to -0.07 ns.
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
summary eco "Clock buffers added for fanout: [split_clock_nets 8]"
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
summary eco "Buffers at memory outputs: [memory_output_buffers $::env(MEMORY_OUTPUT_SPAN) $::env(MEMORY_OUTPUT_BUFFER) eco]"
read_parasitics [changed_nets $before]
# The setup repair only sizes cells and swaps pins. Taking a buffer out
# inside the incremental global route stops the router (GRT-0703), and the
# buffers it added in a trial on run 9's routed database lost setup once
# placed and routed: -0.332 ns on their first estimate, -0.494 ns legalized,
# -0.874 ns extracted, with a chain of 13 buffers in series on an NCO path.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
  -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
read_design_constraints $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
read_design_constraints
set_case_analysis 0 $test_ports
summary eco "Delay cells at memory inputs: [memory_input_hold $::env(MEMORY_HOLD_MARGIN) $::env(HOLD_DELAY_CELL) $::env(MEMORY_SETUP_FLOOR) eco]"

# Legalization
# Cells that kept their master and place are locked, so that only new and
# resized cells move, and they get their own status back afterwards.
proc legalize_changes {status displaced} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      lassign [dict get $status $name] was master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $name ni $displaced} {
        lappend kept [list $inst $was]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach entry $kept {
    lassign $entry inst was
    $inst setPlacementStatus $was
  }
  global_connect
  check_placement -verbose
}
summary eco [slack_line "Repaired, new nets estimated where the resizer put them"]
legalize_changes $status $displaced

# Hold on the legal placement
# Legalization moves the new cells, often by tens of microns beside the
# memories, so every changed net is estimated again from the legal places,
# and hold is repaired once more before anything is routed.
read_parasitics [changed_nets $before]
summary eco [slack_line "Legalized, new nets estimated on their legal places"]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
set_case_analysis 0 $test_ports
legalize_changes $status $displaced

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    incr added
    continue
  }
  lassign [dict get $status $name] was master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
summary eco "Cells added $added, resized $resized, moved $moved"

# Routing
# Only the nets whose pins changed lose their wires, and the router keeps the
# rest, so that the repair's view of the untouched nets stays true. A full
# re-route, from the kept global routes, changed the extracted delays all over
# the block in run 8, and a memory input that the repair had left with hold in
# hand missed it by 0.18 ns afterwards. In a trial the router once stopped on a
# wire of its own that it could not read back (DRT-1010, on a tie net); if the
# incremental route stops, every other signal wire is removed and the block is
# routed again around the clock trunk wires. ECO_ROUTE=full asks for a route of
# everything at once.
set touched [changed_nets $before]
summary eco "Nets touched: [llength $touched]"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose

proc destroy_wires {nets} {
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
keep_reset_trees 0

# Wires as lists of codec steps
proc wire_steps {net} {
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  set wire [$net getWire]
  $decoder begin $wire
  set steps {}
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 { lappend steps [list path [$decoder getLayer] {}] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] {}] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] {}] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] {}] }
      4 { lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [list point {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list via [$decoder getVia] [$decoder getJunctionId]] }
      7 { lappend steps [list via [$decoder getTechVia] [$decoder getJunctionId]] }
      8 {
        # The decoder returns a patch's offsets by reference only, and they
        # are the four data words from the patch's step on.
        set id [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lset steps end end [$decoder getRule] }
      default { fail "wire of [$net getName]: codec step $code not read" }
    }
  }
  return $steps
}

proc write_wire {net steps type} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids [dict create]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer rule
        $encoder newPath $layer $type {*}$rule
      }
      junction {
        lassign $values value layer rule
        $encoder newPath [dict get $ids $value] $type {*}$rule
      }
      short {
        lassign $values value layer rule
        $encoder newPathShort [dict get $ids $value] $layer $type {*}$rule
      }
      vwire {
        lassign $values value layer rule
        $encoder newPathVirtualWire [dict get $ids $value] $layer $type {*}$rule
      }
      point {
        dict set ids [lindex $values end] [$encoder addPoint {*}[lrange $values 0 end-1]]
      }
      via {
        lassign $values via id
        if {[string match *dbTechVia $via]} {
          dict set ids $id [$encoder addTechVia $via]
        } else {
          dict set ids $id [$encoder addVia $via]
        }
      }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
    }
  }
  $encoder end
}

# Open nets
# A net is open when its wires and pins do not form one piece. Points join
# when they coincide on a layer or one lies on a wire of that layer, a via
# joins its two layers, and a pin joins the wire points and wires that touch
# its shapes. The router's count covers spacing rules only, and a net with a
# broken wire still has a wire for unrouted_nets.
proc joined {steps pins} {
  upvar 0 ::joined_parent parent
  array unset parent
  set layer ""
  set last ""
  set where [dict create]
  set nodes [dict create]
  set wires [dict create]
  set lines [dict create]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        set layer [lindex $values 0]
        set last ""
      }
      junction - short - vwire {
        lassign $values value layer
        set last [dict get $where $value]
      }
      point {
        lassign $values x y
        set node "$layer $x $y"
        if {![info exists parent($node)]} {
          set parent($node) $node
          dict lappend nodes $layer [list $x $y $node]
        }
        if {$last ne ""} {
          lassign $last x0 y0
          set previous "$layer $x0 $y0"
          join_nodes $previous $node
          set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}] $node]
          dict lappend wires $layer $box
          if {$y0 == $y && $x0 != $x} {
            dict lappend lines "h $layer $y" $box
          } elseif {$x0 == $x && $y0 != $y} {
            dict lappend lines "v $layer $x" $box
          }
        }
        set last [list $x $y]
        dict set where [lindex $values end] $last
      }
      via {
        lassign $values via id
        if {$last eq ""} {
          return 0
        }
        lassign $last x y
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        foreach side [list $bottom $top] {
          set node "$side $x $y"
          if {![info exists parent($node)]} {
            set parent($node) $node
            dict lappend nodes $side [list $x $y $node]
          }
        }
        join_nodes "$bottom $x $y" "$top $x $y"
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set where $id $last
      }
    }
  }
  dict for {side entries} $nodes {
    foreach entry $entries {
      lassign $entry x y node
      if {[dict exists $lines "h $side $y"]} {
        foreach box [dict get $lines "h $side $y"] {
          if {[lindex $box 0] <= $x && $x <= [lindex $box 2]} {
            join_nodes $node [lindex $box 4]
          }
        }
      }
      if {[dict exists $lines "v $side $x"]} {
        foreach box [dict get $lines "v $side $x"] {
          if {[lindex $box 1] <= $y && $y <= [lindex $box 3]} {
            join_nodes $node [lindex $box 4]
          }
        }
      }
    }
  }
  set index 0
  foreach shapes $pins {
    set pin "pin $index"
    set parent($pin) $pin
    set touching 0
    foreach shape $shapes {
      lassign $shape side xl yl xh yh
      if {[dict exists $nodes $side]} {
        foreach entry [dict get $nodes $side] {
          lassign $entry x y node
          if {$xl <= $x && $x <= $xh && $yl <= $y && $y <= $yh} {
            join_nodes $pin $node
            set touching 1
          }
        }
      }
      if {[dict exists $wires $side]} {
        foreach box [dict get $wires $side] {
          lassign $box x0 y0 x1 y1 node
          if {$x0 <= $xh && $xl <= $x1 && $y0 <= $yh && $yl <= $y1} {
            join_nodes $pin $node
            set touching 1
          }
        }
      }
    }
    if {!$touching} {
      return 0
    }
    incr index
  }
  set root [root_node "pin 0"]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    if {[root_node "pin $index"] ne $root} {
      return 0
    }
  }
  return 1
}
proc root_node {node} {
  upvar 0 ::joined_parent parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}
proc join_nodes {a b} {
  upvar 0 ::joined_parent parent
  set a [root_node $a]
  set b [root_node $b]
  if {$a ne $b} {
    set parent($a) $b
  }
}
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set shapes {}
      foreach shape [$iterm getGeometries] {
        lassign $shape side rect
        lappend shapes [list $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend pins $shapes
    }
    foreach bterm [$net getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins $shapes
    }
    if {[llength $pins] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" || ![joined [wire_steps $net] $pins]} {
      lappend open [$net getName]
    }
  }
  return $open
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {$::env(ECO_ROUTE) eq "full"} {
  destroy_wires [$block getNets]
} else {
  destroy_wires $touched
}

# Clock trunks kept
# The router reads a wire of a non-default rule at the layer's default width
# and writes back every wire but a FIXED one. In the eco qualification on
# release 1.0's routed database it routed 377 of the 397 trunk nets again, left
# 109 clock nets open and 276 minimum-area violations, and counted none of it.
# A net with a FIXED wire is never ripped up and its wire is left as it was,
# so the trunk nets that kept their pins get FIXED wires for the route and
# ROUTED ones after. The leaf clock nets keep the default rule and stay free:
# with them fixed too, the router was left with 22 shorts and a spacing
# violation on Metal2 from its fourth iteration on.
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set kept_clocks {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_names [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    set steps [wire_steps $net]
    write_wire $net $steps FIXED
    lappend kept_clocks [list $net $steps [lsort [lmap iterm [$net getITerms] {$iterm getName}]]]
  }
}
summary eco "Clock trunk nets with fixed wires for the route: [llength $kept_clocks]"

# Trunk wires at their real width
# The router also reads a FIXED wire of a non-default rule at the layer's
# default width, so it would route a new wire at default spacing from the
# centre line of a double-width trunk and break the spacing rule beside it
# without counting a violation. For the route, every kept trunk segment wider
# than its layer's default width is also covered by an obstruction of its
# real extent, and the obstructions are removed before the database is written.
proc trunk_obstructions {kept} {
  set block [ord::get_db_block]
  set obstructions {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach entry $kept {
    $paths begin [[lindex $entry 0] getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {min([$shape getDX], [$shape getDY]) <= [$layer getWidth]} {
          continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $obstructions
}
set trunk_obstructions [trunk_obstructions $kept_clocks]
summary eco "Obstructions over wide trunk segments for the route: [llength $trunk_obstructions]"

# Antenna repair around the trunks
# The global router's antenna repair reroutes more nets than those it gives
# diodes, and it removed the wire of the trunk net clknet_tree_1837, whose
# pins it did not change. The detailed router still took the net for fixed
# and left it without a wire, and counted no violation. A trunk wire removed
# so is put back before the router runs again.
proc restore_trunks {kept} {
  set restored 0
  foreach entry $kept {
    lassign $entry net steps pins
    if {[$net getWire] eq "NULL" && [lsort [lmap iterm [$net getITerms] {$iterm getName}]] eq $pins} {
      write_wire $net $steps FIXED
      incr restored
    }
  }
  return $restored
}
proc route_around_trunks {kept drc_report antenna_report} {
  hold_antenna_ratio $::env(ANTENNA_ROUTE_RATIO)
  detailed_route -output_drc $drc_report -verbose 1
  for {set pass 1} {$pass <= $::env(ANTENNA_ROUTE_PASSES)} {incr pass} {
    check_antennas -report_file $antenna_report
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    summary eco "Trunk wires put back after antenna pass $pass: [restore_trunks $kept]"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
  hold_antenna_ratio
}
write_db $build/eco/6_eco_placed.odb
if {[catch {route_around_trunks $kept_clocks $build/reports/eco_drc.rpt $build/reports/eco_antenna.rpt} message]} {
  if {$::env(ECO_ROUTE) eq "full"} {
    fail "detailed routing stopped: $message"
  }
  summary eco "Incremental detailed route stopped ($message); the block is routed again around the clock wires"
  set kept_names [dict create]
  foreach entry $kept_clocks {
    dict set kept_names [[lindex $entry 0] getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {![dict exists $kept_names [$net getName]]} {
      lappend others $net
    }
  }
  destroy_wires $others
  route_around_trunks $kept_clocks $build/reports/eco_drc.rpt $build/reports/eco_antenna.rpt
}
foreach obstruction $trunk_obstructions {
  odb::dbObstruction_destroy $obstruction
}
set antennas [ant::antenna_violation_count]
set violations [drt::detailed_route_num_drvs]
set unrouted [unrouted_nets]

set clocks_changed {}
foreach entry $kept_clocks {
  lassign $entry net steps pins
  if {[$net getWire] eq "NULL" || [wire_steps $net] ne $steps} {
    lappend clocks_changed [$net getName]
  } else {
    write_wire $net $steps ROUTED
  }
}
summary eco "Clock trunk nets changed by the route: [llength $clocks_changed] [lrange $clocks_changed 0 4]"
set open [open_nets]
summary eco "Open nets: [llength $open] [lrange $open 0 4]"

# Results
set clean [expr {$violations == 0 && [llength $unrouted] == 0 && $antennas == 0
  && [llength $open] == 0 && [llength $clocks_changed] == 0}]
set eco_db $build/[expr {$clean ? "6_eco.odb" : "6_eco_unclean.odb"}]
write_db $eco_db
extract_corners $eco_db
summary eco [slack_line "After repair, functional"]
summary eco "Electrical violations: [electrical_violations]"
summary eco "Detailed route violations: $violations, unrouted nets: [llength $unrouted], antenna violations: $antennas"
summary eco [area_line]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
if {!$clean} {
  fail "the change left $violations routing violations, [llength $unrouted] unrouted nets, [llength $open] open nets,\
    $antennas antenna violations and [llength $clocks_changed] changed clock nets"
}

# A repair that leaves setup missed and worse than it found it is not kept.
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_after < 0 && $setup_after < $setup_before} {
  file rename -force $eco_db $build/6_eco_rejected.odb
  fail [format "the repair lost setup on the same extraction: WNS %.3f ns before, %.3f ns after (see %s)" \
    $setup_before $setup_after $build/reports/eco_setup.rpt]
}
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold_after < 0 && $hold_after < $hold_before} {
  file rename -force $eco_db $build/6_eco_rejected.odb
  fail [format "the repair lost hold on the same extraction: WNS %.3f ns before, %.3f ns after (see %s)" \
    $hold_before $hold_after $build/reports/eco_hold.rpt]
}
write_timing_table $timing_table
