# Floorplan, pin, layer and scan checks on the placed database

set build $::env(BUILD)
set place_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
foreach path [list $place_db $floorplan_db] {
  if {![file exists $path]} {
    puts "check_floorplan: $path is missing"
    exit 1
  }
}

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { expr {int(round([ord::microns_to_dbu $microns]))} }
proc plain {name} { string map {\\ ""} $name }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# Utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set fp_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set fp_core [$fp_block getCoreArea]
set utilization [expr {$area / (double([$fp_core dx]) * [$fp_core dy])}]
check "utilization at the floorplan [format %.2f%% [expr {100 * $utilization}]]" \
  [near $utilization $::env(UTILIZATION) 0.01]

read_db $place_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
check "die [format {%.2f x %.2f} [um [$die dx]] [um [$die dy]]] um, frozen at $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um" \
  [expr {[$die xMin] == 0 && [$die yMin] == 0
         && [$die dx] == [dbu $::env(DIE_WIDTH)] && [$die dy] == [dbu $::env(DIE_HEIGHT)]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
check "die aspect [format %.4f $aspect], long side east-west" \
  [expr {[$die dx] > [$die dy] && [near $aspect $::env(DIE_ASPECT) [expr {0.01 * $::env(DIE_ASPECT)}]]}]
set margin [dbu $::env(CORE_MARGIN)]
check "core $::env(CORE_MARGIN) um inside the die on every side" \
  [expr {[$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin
         && [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}]

# Buffer macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BUFFER_MACRO)
      && [regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
    dict set macros $channel $inst
  }
}
check "eight buffer macros, channels 0 to 7" [expr {[lsort -integer [dict keys $macros]] eq {0 1 2 3 4 5 6 7}}]

proc pin_side {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr low
    } else {
      incr high
    }
  }
  expr {$low > 0 && $high == 0 ? "south" : $high > 0 && $low == 0 ? "north" : "mixed"}
}

set grid [dbu 0.005]
set gap [dbu $::env(MACRO_GAP)]
set notch [dbu $::env(NOTCH_WIDTH)]
set strip [dbu $::env(PIN_STRIP)]
foreach {row channels orient side edge} {
  north {0 1 2 3} R0 south top
  south {4 5 6 7} MX north bottom
} {
  if {![dict exists $macros [lindex $channels 3]]} {
    continue
  }
  set boxes {}
  foreach channel $channels {
    set inst [dict get $macros $channel]
    set box [$inst getBBox]
    lappend boxes $box
    check "channel $channel in the $row row, $orient, pins facing $side" \
      [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}]
    set flush [expr {$edge eq "top" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    check "channel $channel flush with the core $edge, on the manufacturing grid, placed firm" \
      [expr {$flush && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
             && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  }
  set spaces {}
  foreach left [lrange $boxes 0 2] right [lrange $boxes 1 3] {
    lappend spaces [expr {[$right xMin] - [$left xMax]}]
  }
  check "$row row gaps [lmap space $spaces {format %.2f [um $space]}] um, notch between the second and third" \
    [expr {[lindex $spaces 0] == $gap && [lindex $spaces 2] == $gap && [near [lindex $spaces 1] $notch [dbu 1]]}]
  set centre [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 3] xMax]) / 2}]
  check "$row row centred" [near $centre [expr {([$core xMin] + [$core xMax]) / 2}] [dbu 1]]

  # Keep-out over the gaps and along the pin edges
  set keepouts {}
  foreach pair {{0 1} {2 3}} {
    set left [lindex $boxes [lindex $pair 0]]
    set right [lindex $boxes [lindex $pair 1]]
    lappend keepouts [list "gap" [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
  foreach box $boxes {
    if {$side eq "south"} {
      lappend keepouts [list "pin strip" [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
    } else {
      lappend keepouts [list "pin strip" [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
    }
  }
  foreach keepout $keepouts {
    lassign $keepout what lx ly ux uy
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {![$blockage isSoft] && [$b xMin] <= $lx && [$b yMin] <= $ly && [$b xMax] >= $ux && [$b yMax] >= $uy} {
        set covered 1
      }
    }
    check "$row row $what blocked at [format {%.2f %.2f} [um $lx] [um $ly]]" $covered
  }
}

# Every macro inside the core, none overlapping
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set legal 1
foreach inst $blocks {
  set a [$inst getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    set legal 0
  }
  foreach other $blocks {
    set b [$other getBBox]
    if {$other ne $inst && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set legal 0
    }
  }
}
check "[llength $blocks] macros inside the core, none overlapping" $legal

# Pins
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set notch_lx [[dict get $macros 1] getBBox]
set notch_ux [[dict get $macros 2] getBBox]
set notch_lx [$notch_lx xMax]
set notch_ux [$notch_ux xMin]
set groups [dict create west {} scan {} east {} north {} other {}]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group other
  foreach {pattern kind} {w_* west scan_* scan test_mode scan e_* east n_* north clk_* north rst_* north} {
    if {[string match $pattern $name]} {
      set group $kind
      break
    }
  }
  dict lappend groups $group $bterm
}
check "every signal port has a side" [expr {[llength [dict get $groups other]] == 0}] \
  [lmap bterm [dict get $groups other] {plain [$bterm getName]}]

proc pin_boxes {bterms} {
  set boxes {}
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [plain [$bterm getName]] $box]
      }
    }
  }
  return $boxes
}
proc on_edge {bterms edge} {
  global die
  set wrong {}
  foreach item [pin_boxes $bterms] {
    lassign $item name box
    switch $edge {
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
      east { set ok [expr {[$box xMax] == [$die xMax]}] }
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  return $wrong
}
proc y_range {bterms} {
  set low {}
  set high {}
  foreach item [pin_boxes $bterms] {
    set box [lindex $item 1]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

set wrong [on_edge [dict get $groups west] west]
lassign [y_range [dict get $groups west]] west_low west_high
check "w_* on the west edge at mid-height" [expr {[llength $wrong] == 0 && $west_low < $middle && $west_high > $middle}] $wrong
set wrong [on_edge [dict get $groups scan] west]
lassign [y_range [dict get $groups scan]] scan_low scan_high
check "scan_* and test_mode on the west edge below w_*" [expr {[llength $wrong] == 0 && $scan_high < $west_low}] $wrong
set wrong [on_edge [dict get $groups east] east]
lassign [y_range [dict get $groups east]] east_low east_high
check "e_* on the east edge at mid-height" [expr {[llength $wrong] == 0 && $east_low < $middle && $east_high > $middle}] $wrong
set wrong [on_edge [dict get $groups north] north]
foreach item [pin_boxes [dict get $groups north]] {
  lassign $item name box
  if {[$box xMin] < $notch_lx || [$box xMax] > $notch_ux} {
    lappend wrong $name
  }
}
check "n_*, clocks and resets on the north edge in the notch" [expr {[llength $wrong] == 0}] $wrong

# Routing layers
set tech [[ord::get_db] getTech]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} {
          lappend supply_pins "[plain [$bterm getName]] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] >= $metal5} {
        lappend high_pins "[plain [$bterm getName]] on [$layer getName]"
      }
    }
  }
}
check "no signal pin on Metal5 or above" [expr {[llength $high_pins] == 0}] [lrange $high_pins 0 9]
check "supply pins on TopMetal1 only" [expr {[llength $supply_pins] == 0 && [$block findBTerm VDD] ne "NULL" && [$block findBTerm VSS] ne "NULL"}] \
  [lrange $supply_pins 0 9]

set high_wires {}
set top_metal2 {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # A routed wire is read through the decoder, item by item
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $metal5} {
          lappend high_wires [$net getName]
          break
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        lappend top_metal2 [$net getName]
        break
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend top_metal2 [$net getName]
          break
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    lappend top_metal2 obstruction
  }
}
check "no signal wire above Metal5" [expr {[llength $high_wires] == 0}] [lrange $high_wires 0 9]
check "nothing on TopMetal2" [expr {[llength $top_metal2] == 0}] [lsort -unique $top_metal2]

# Scan chains
set clock_inputs {sg13g2_slgcp_1 CLK sg13g2_lgcp_1 CLK}
proc clock_source {net} {
  global clock_inputs
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[dict exists $clock_inputs $name]} {
      set input [dict get $clock_inputs $name]
    } elseif {[string match sg13g2_buf_* $name]} {
      set input A
    } else {
      return $name
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  plain [[lindex [$net getBTerms] 0] getName]
}
proc clock_of {inst} {
  clock_source [[$inst findITerm CLK] getNet]
}

# Scan inputs and scan outputs reachable from a net, through buffers and delay cells only
proc scan_sinks {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain [$bterm getName]]]} {
        lappend ports [plain [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        # Hold repair puts delay cells on the routed chains
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  list $flops $ports
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set flops $inst 1
  }
}
set on_chain [dict create]
set listed {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk_core" : "clk_reg"}]
  set net "NULL"
  foreach bterm [$block getBTerms] {
    if {[plain [$bterm getName]] eq "scan_in\[$chain\]"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    check "chain $chain: scan_in\[$chain\] is a connected port" 0
    continue
  }
  set members {}
  set problem ""
  while {1} {
    lassign [scan_sinks $net] sinks ports
    if {[llength $ports] > 0} {
      if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]" || [llength $sinks] > 0} {
        set problem "ends on $ports"
      }
      break
    }
    if {[llength $sinks] != 1} {
      set problem "splits or stops after [llength $members] flops"
      break
    }
    set inst [lindex $sinks 0]
    if {[dict exists $on_chain $inst]} {
      set problem "meets [plain [$inst getName]] twice"
      break
    }
    dict set on_chain $inst $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique [lmap inst $members {clock_of $inst}]]
  check "chain $chain: [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\] on $clocks" \
    [expr {$problem eq "" && [llength $members] > 0 && $clocks eq $expected}] $problem
  if {[llength $members] > 0} {
    set last [lindex $members end]
    set source [[[$last findITerm D] getNet] getFirstOutput]
    set crossing [expr {$source ne "NULL" && [[$source getInst] findITerm SCD] ne "NULL"
                        && [clock_of [$source getInst]] ne [clock_of $last]}]
    check "chain $chain ends on [plain [$last getName]], no synchronizer first stage" \
      [expr {!$crossing && ![string match $::env(SYNC_FIRST_STAGE) [plain [$last getName]]]}]
  }
  foreach inst $members {
    lappend listed "$chain [plain [$inst getName]]"
  }
}
set missing [lmap inst [dict keys $flops] {expr {[dict exists $on_chain $inst] ? [continue] : [plain [$inst getName]]}}]
check "every one of [dict size $flops] flops on a chain" [expr {[llength $missing] == 0}] [lrange $missing 0 9]

# Spare cells
# Every spare is fixed, each input but a flop's clock sits on a tie cell of its
# own cluster that nothing else uses, each output is open, and each spare flop
# is clocked from a clock port through the tree and is on no chain.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set planned [expr {$::env(SPARE_COLUMNS) * $::env(SPARE_ROWS) - [llength $::env(SPARE_GRID_SKIP)]
                   + [llength $::env(SPARE_EXTRA)] / 4}]
set sizes [lsort -unique [lmap {cluster insts} $clusters {llength $insts}]]
check "spares: [dict size $clusters] clusters of $sizes cells, $planned planned" \
  [expr {[dict size $clusters] == $planned && [llength $sizes] == 1}]

set unplaced {}
set bad_inputs {}
set bad_ties {}
set bad_outputs {}
set bad_flops {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend unplaced $name
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {[string match sg13g2_tie* $master]} {
          # A tie serves its own cluster alone
          if {$net eq "NULL" || [llength [$net getBTerms]] > 0
              || [llength [$net getITerms]] - 1 > $::env(SPARE_TIE_FANOUT)
              || [llength [lsearch -all -not -glob [lmap other [$net getITerms] {[$other getInst] getName}] ${cluster}_*]] > 0} {
            lappend bad_ties $name
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend bad_outputs $name/$pin
        }
        continue
      }
      if {$pin eq "CLK"} {
        if {$net eq "NULL" || [clock_source $net] ni {clk_core clk_reg}} {
          lappend bad_flops "$name clock"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match ${cluster}_* [[$driver getInst] getName]]
          || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend bad_inputs $name/$pin
      }
    }
    if {[dict exists $on_chain $inst]} {
      lappend bad_flops "$name on chain [dict get $on_chain $inst]"
    }
  }
}
check "spare cells fixed in place" [expr {[llength $unplaced] == 0}] [lrange $unplaced 0 9]
check "spare inputs tied inside their own cluster" [expr {[llength $bad_inputs] == 0}] [lrange $bad_inputs 0 9]
check "spare ties each serving their own cluster alone" [expr {[llength $bad_ties] == 0}] [lrange $bad_ties 0 9]
check "spare outputs open" [expr {[llength $bad_outputs] == 0}] [lrange $bad_outputs 0 9]
check "spare flops clocked and on no chain" [expr {[llength $bad_flops] == 0}] [lrange $bad_flops 0 9]

# Chain file against the netlist
set written {}
if {[file exists $build/scan_chains.txt]} {
  set fh [open $build/scan_chains.txt]
  foreach line [split [read $fh] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend written "[lindex $line 0] [lindex $line 2]"
    }
  }
  close $fh
}
check "scan_chains.txt matches the stitched order" [expr {$written eq $listed}]

# Power grid
source [file join [file dirname [info script]] .. flow supply_shorts.tcl]
set shorts [supply_shorts $block]
check "no VDD to VSS short in the power grid" [expr {[llength $shorts] == 0}] [lrange $shorts 0 4]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
