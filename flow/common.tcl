# Procedures shared by the OpenROAD stages

set build $::env(BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc memory_views {} {
  set views {}
  set fh [open $::build/setup/memories.txt]
  foreach line [split [read $fh] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend views $line
    }
  }
  close $fh
  return $views
}

# Cell and memory timing at three corners
proc read_libraries {} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_liberty -corner $corner $::build/setup/[file tail $::env(STDCELL_LIB_[string toupper $corner])]
  }
  foreach view [memory_views] {
    lassign $view name lef slow typ fast
    read_liberty -corner slow $slow
    read_liberty -corner typ $typ
    read_liberty -corner fast $fast
  }
}

# Technology and abstracts, for the first stage only
proc read_abstracts {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach view [memory_views] {
    read_lef [lindex $view 1]
  }
}

# Constraints, with a name that matches nothing treated as an error
proc read_design_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "reading $sdc: $message"
  }
  set unmatched [regexp -all -line -inline {^.*WARNING STA-\d+.*not found.*$} $log]
  if {[llength $unmatched] > 0} {
    fail "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Layer and via resistance and capacitance
# The global-route estimate joins every pin to the centre of its routing tile
# and charges that stretch at Metal2's capacitance. With the kit's unit values
# a net under 20 um of wire read twice its extracted capacitance, and setup at
# global route read 0.69 ns worse than the extraction of the same routed
# netlist (build of 47c7fdd). The layer capacitances below are therefore per
# unit of global-route length, fitted against the extraction of run 17's
# routed database, and the wire resistances are those of the kit's extraction
# rules at minimum width. The slow and fast corners take the capacitance times
# 1.12 and 0.88, as the extraction does. The placement estimate (set_wire_rc)
# keeps the kit's values. A session that reads one corner's libraries alone
# (the power estimate reads the typical ones) has no slow or fast scene.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 1e-10
  set layers {Metal2 4.4E-04 7.9E-05 Metal3 4.4E-04 1.55E-04 Metal4 4.4E-04 1.35E-04 Metal5 4.4E-04 1.52E-04}
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    foreach {corner factor} {slow 1.12 fast 0.88} {
      if {[sta::find_scene $corner] ne "NULL"} {
        set_layer_rc -layer $layer -corner $corner -resistance $resistance \
          -capacitance [expr {$capacitance * $factor}]
      }
    }
  }
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Every endpoint constrained, no clock missing
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    fail "check_setup found problems (see above)"
  }
}

# A line for the log and for the stage's summary report
proc summary {stage line} {
  global summary_open
  puts $line
  file mkdir $::build/reports
  set fh [open $::build/reports/$stage.txt [expr {[info exists summary_open($stage)] ? "a" : "w"}]]
  set summary_open($stage) 1
  puts $fh $line
  close $fh
}

proc area_line {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  format "%d standard cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.2f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

# Worst and total slack of both corners
proc slack_line {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  format "%s: setup at slow WNS %.3f ns, TNS %.3f ns, hold at fast WNS %.3f ns, TNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
}

# The resizer names its hold buffers hold1, hold2 and so on.
proc hold_buffer_count {} {
  llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]
}

# Slew, capacitance and fanout violations
# The report is parsed, because OpenSTA's fanout count crashes when no report
# has set up its checks yet.
proc electrical_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::redirectStringEnd]
  llength [regexp -all -inline {\(VIOLATED\)} $log]
}

# Cumulative antenna limit of every metal layer held to a ratio, or given back
# to the kit's value with no ratio. Only the plain cumulative ratio can be set
# from Tcl, so the limits for a gate that sees diffusion stay the kit's.
proc hold_antenna_ratio {{ratio ""}} {
  global kit_antenna_ratio
  set held 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set name [$layer getName]
    if {![info exists kit_antenna_ratio($name)]} {
      set kit_antenna_ratio($name) [$rule getCAR]
    }
    set kit $kit_antenna_ratio($name)
    if {$kit <= 0} {
      continue
    }
    $rule setCAR [expr {$ratio eq "" ? $kit : min($kit, $ratio)}]
    incr held
  }
  if {$held == 0} {
    fail "no metal layer has a cumulative antenna ratio to hold"
  }
  puts "Cumulative antenna ratio of $held metal layers: [expr {$ratio eq "" ? "the kit's" : $ratio}]"
}

# Detailed route, then diodes where the antenna rule still fails
# A diode goes in beside each gate that still breaks the rule, and the router
# runs again on the nets around it. The fill comes out first, because the
# diodes find no free site otherwise.
proc route_with_diodes {drc_report antenna_report} {
  hold_antenna_ratio $::env(ANTENNA_ROUTE_RATIO)
  detailed_route -output_drc $drc_report -verbose 1
  for {set pass 1} {$pass <= $::env(ANTENNA_ROUTE_PASSES)} {incr pass} {
    check_antennas -report_file $antenna_report
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
  hold_antenna_ratio
}

proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Memory pins
# Memory pins of each instance of a block master, with a signal net.
proc memory_pins {direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne $direction} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# A cell of the given master goes in on a net, placed at (x, y) for a later
# legalization. With a load pin, the cell drives that pin alone; otherwise it
# takes every load of the net from its driver. The edits go straight to the
# database, since the resizer's insert_buffer needs a legalizer set up first
# (it stopped on a division by zero without one).
proc insert_cell {master_name name net load x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  # A second eco pass finds the first pass's names taken
  set base $name
  for {set index 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  set cell [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$load ne ""} {
    set moved [list $load]
  } else {
    set driver [$net getFirstOutput]
    set moved [lsearch -all -inline -not -exact [$net getITerms] $driver]
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# New cells are named after the stage's prefix and a count.
#
# The memories' data inputs want up to 0.82 ns of hold at the slow corner,
# and synthesis shares one write data register between channels, so that a
# register drives memories across the die. The hold repair left such pins at
# -0.18 ns after a re-route in run 8. A delay cell goes in front of each
# memory input whose hold slack, over every corner, is under the margin and
# whose setup slack is more than the setup floor (the write paths have about
# 6 ns to spare). The new cell sits beside the pin; legalization follows.
proc memory_input_hold {margin cell setup_floor prefix} {
  set inserted 0
  # One delay cell was not enough for 16 of 140 pins in a trial, so a pin
  # that still misses the margin gets another, for at most three rounds.
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach iterm [memory_pins INPUT] {
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold ne "INF" && $hold < $margin && $setup ne "INF" && $setup >= $setup_floor} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      incr inserted
      insert_cell $cell ${prefix}_memory_hold$inserted [$iterm getNet] $iterm $x $y
    }
  }
  return $inserted
}

# A memory output drives its wire alone, and the resizer does not buffer a
# memory's output. Extraction read up to 75 fF on 240 um of such a wire in
# run 8, against the limit of 64 fF, where the estimate from the global
# routes had read under the repair's margin. A buffer goes in beside each
# memory output whose net spans more than the given length.
proc memory_output_buffers {length cell prefix} {
  set inserted 0
  foreach iterm [memory_pins OUTPUT] {
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $length} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    incr inserted
    insert_cell $cell ${prefix}_memory_out$inserted $net "" $x $y
  }
  return $inserted
}

# Buffers by master, as "12 sg13g2_buf_2, 3 sg13g2_buf_4"
proc buffer_counts {insts} {
  set counts {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  join [lmap master [lsort -dictionary [dict keys $counts]] {format "%d %s" [dict get $counts $master] $master}] {, }
}

# Resets
# Each reset has its tree of buffers and nets named after a prefix, and a
# label for its figures. Other scripts and the integration notes know the
# core reset's buffers as rstbuf_tree_*.
set reset_trees {
  core     {rstbuf_tree rstnet_tree "Core reset"}
  register {rstbuf_reg rstnet_reg "Register reset"}
}

# Every flop's reset pin leads back through buffers and delay cells to the net
# of its first other driver. Only a driver with inputs is a reset source: the
# flops without a reset (and spare flops) hold their reset pin on a tie cell,
# and the synchronizers' own flops take theirs from the ports.
proc is_buffer_or_delay {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc buffer_source {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer_or_delay [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [buffer_source [$iterm getNet]]
    }
  }
  return $nets
}

# Whether a cell reads the port within the given number of logic cells,
# not counting buffers and delay cells. The search stops at flops.
proc reads_port {inst port depth} {
  foreach net [input_nets $inst] {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$depth > 1 && $driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"
        && [reads_port [$driver getInst] $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The core reset's net is the source with the most reset pins behind it, the
# output of the mux that bypasses the core reset synchronizer in test mode.
# The register-port reset's net is the other source whose mux reads
# rst_reg_n, which the mux passes on in test mode.
proc reset_nets {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [buffer_source [$pin getNet]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [input_nets [$driver getInst]]] > 0} {
      dict incr pins $net
    }
  }
  set core ""
  dict for {net count} $pins {
    if {$core eq "" || $count > [dict get $pins $core]} {
      set core $net
    }
  }
  if {$core eq ""} {
    fail "found no cell that drives the core reset"
  }
  set register {}
  dict for {net count} $pins {
    if {$net ne $core && [reads_port [[$net getFirstOutput] getInst] rst_reg_n 2]} {
      lappend register $net
    }
  }
  if {[llength $register] != 1} {
    fail "found [llength $register] reset sources that read rst_reg_n besides the core reset\
      ([join [lmap net $register {$net getName}] {, }])"
  }
  dict create core $core register [lindex $register 0]
}

# The buffers and delay cells below a net, and every other pin they reach
# with the number of them in between. Antenna diodes are left out.
proc buffer_cone {net} {
  set buffers {}
  set sinks {}
  set level($net) 0
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[llength [$net getBTerms]] > 0} {
      fail "the buffers below [$net getName] reach the port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$iterm eq [$net getFirstOutput] || [string match sg13g2_antenna* $master]} {
        continue
      }
      if {[is_buffer_or_delay $inst]} {
        lappend buffers $inst
        set output [[$inst findITerm X] getNet]
        set level($output) [expr {$level($net) + 1}]
        lappend nets $output
      } else {
        lappend sinks [list $iterm $level($net)]
      }
    }
  }
  dict create buffers $buffers sinks $sinks nets $nets
}

# Figures of each reset's distribution: buffer levels between the mux and
# the sinks, buffers by master, worst slew at the reset pins and on the whole
# net, recovery at the slow corner and removal at the fast corner. They rest
# on the parasitics and clocks of the caller.
proc reset_tree_lines {} {
  set lines {}
  dict for {reset net} [reset_nets] {
    set label [lindex [dict get $::reset_trees $reset] 2]
    set mux [[$net getFirstOutput] getInst]
    set cone [buffer_cone $net]
    set buffers [dict get $cone buffers]
    set levels [lsort -integer -unique [lmap sink [dict get $cone sinks] {lindex $sink 1}]]
    set reset_pins {}
    set other 0
    foreach sink [dict get $cone sinks] {
      set iterm [lindex $sink 0]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend reset_pins [sta::find_pin "[[$iterm getInst] getName]/RESET_B"]
      } else {
        incr other
      }
    }
    set area 0.0
    foreach inst $buffers {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }

    set slow [sta::find_scene slow]
    set pin_slew 0.0
    set net_slew 0.0
    foreach tree_net [dict get $cone nets] {
      foreach iterm [$tree_net getITerms] {
        if {$iterm eq [$tree_net getFirstOutput]} {
          continue
        }
        set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
        foreach edge {rise fall} {
          set slew [string trim [$vertex slew_scenes_string $edge [list $slow] max 0 4]]
          set net_slew [expr {max($net_slew, $slew)}]
          if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            set pin_slew [expr {max($pin_slew, $slew)}]
          }
        }
      }
    }
    # A search frees the paths of the one before.
    foreach {check side scene} {recovery max slow removal min fast} {
      set path [lindex [find_timing_paths -to $reset_pins -path_delay $side -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} {
        fail "no $check check on the [string tolower $label] pins"
      }
      set $check [get_property $path slack]
    }

    lappend lines \
      [format "%s: %s (%s) drives %d reset pins and %d other pins through %d buffers, %.0f um2" \
        $label [$mux getName] [[$mux getMaster] getName] [llength $reset_pins] $other [llength $buffers] $area] \
      [format "%s buffers: %s" $label [expr {[llength $buffers] ? [buffer_counts $buffers] : "none"}]] \
      [format "%s levels: %s buffers between the mux and a sink" $label [join $levels {, }]] \
      [format "%s at the slow corner: slew %.3f ns at the reset pins, %.3f ns on the whole net, recovery WNS %.3f ns" \
        $label $pin_slew $net_slew $recovery] \
      [format "%s at the fast corner: removal WNS %.3f ns" $label $removal]
  }
  return $lines
}

# Reset trees kept from the resizer
# The placement stage builds each reset's tree from its first buffer (as
# rstbuf_tree_1), the driver beside the reset mux, onwards. While kept, the
# trees' nets and the muxes' output nets are don't-touch, so that the resizer
# does not rebuffer them. The buffers themselves stay free: global_connect
# skips a don't-touch cell (ODB-0383), and a first build left the supply pins
# of all 1,195 core tree buffers open that way. The database refuses a cell on
# a don't-touch net, so the trees are let go before the antenna repair adds
# its diodes.
proc keep_reset_trees {keep} {
  set block [ord::get_db_block]
  set patterns {}
  dict for {reset names} $::reset_trees {
    lassign $names buffer net label
    set root [$block findInst ${buffer}_1]
    if {$root eq "NULL"} {
      fail "found no [string tolower $label] tree"
    }
    [buffer_source [[$root findITerm A] getNet]] setDoNotTouch $keep
    lappend patterns ${buffer}_*
  }
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch $keep
      }
    }
  }
}
