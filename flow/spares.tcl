# Spare cell clusters, placed and fixed at the floorplan

# Each cluster is two abutted row segments of cells named spare_NN_*. Every
# signal input is tied inside its own cluster, so that a fix made from one
# cluster never disturbs another. Outputs stay open. The flop takes its
# cluster's clock and is kept out of the scan chains (scan input and enable
# tied low, reset held off).
set spare_rows {
  {flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_2 xor sg13g2_xor2_1}
  {nand_a sg13g2_nand2_2 nand_b sg13g2_nand2_2 nor_a sg13g2_nor2_2 nor_b sg13g2_nor2_2
   and sg13g2_and2_2 or sg13g2_or2_2 aoi sg13g2_a21oi_2 oai sg13g2_o21ai_1
   inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 buf sg13g2_buf_2}
}
set tie_fanout $::env(SPARE_TIE_FANOUT)

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name for the spare clusters"
  }
  return $master
}

# Tie cells
# Every input but the clock and the reset is tied low, the reset high, with
# at most SPARE_TIE_FANOUT inputs on a tie cell. The ties go at the end of the
# shorter row.
set low_inputs 0
set high_inputs 0
foreach row_cells $spare_rows {
  foreach {role name} $row_cells {
    foreach mterm [[spare_master $name] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getName] {
        CLK {}
        RESET_B {incr high_inputs}
        default {incr low_inputs}
      }
    }
  }
}
set tie_cells {}
for {set index 1} {$index <= ($low_inputs + $tie_fanout - 1) / $tie_fanout} {incr index} {
  lappend tie_cells low$index sg13g2_tielo
}
lappend tie_cells high sg13g2_tiehi
set row_widths [lmap row_cells $spare_rows {
  tcl::mathop::+ {*}[lmap {role name} $row_cells {[spare_master $name] getWidth}]
}]
set short_row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
lset spare_rows $short_row [concat [lindex $spare_rows $short_row] $tie_cells]

# Cluster centres
# A base grid over the band between the memory rows, less the points that
# fall beside the ends of the memory rows, where no logic is placed, and extra
# clusters over the control logic, each with the clock its flop takes.
set centres {}
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    if {"$column,$row" in $::env(SPARE_GRID_SKIP)} {
      continue
    }
    set x [expr {$core_lx + (2 * $column + 1) * ($core_ux - $core_lx) / (2 * $::env(SPARE_COLUMNS))}]
    set y [expr {[um $::env(SPARE_BAND_BOTTOM)]
                 + (2 * $row + 1) * [um [expr {$::env(SPARE_BAND_TOP) - $::env(SPARE_BAND_BOTTOM)}]]
                 / (2 * $::env(SPARE_ROWS))}]
    lappend centres [list grid $x $y clk_core]
  }
}
foreach {zone x y clock} $::env(SPARE_EXTRA) {
  lappend centres [list $zone [um $x] [um $y] $clock]
}

# Free places
# A cluster needs both its rows free over its width, clear of every
# placement blockage (the notch's soft one too) and of the other clusters.
set spare_width [tcl::mathfunc::max {*}[lmap row_cells $spare_rows {
  tcl::mathop::+ {*}[lmap {role name} $row_cells {[spare_master $name] getWidth}]
}]]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

proc row_at {y lx ux} {
  global rows_by_y
  if {![dict exists $rows_by_y $y]} {
    return ""
  }
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $lx && $ux <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc overlaps {lx ly ux uy boxes} {
  foreach box $boxes {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
      return 1
    }
  }
  return 0
}

# The nearest free place to a centre, on the site grid, within SPARE_SEARCH um
proc free_place {x y} {
  global row_ys spare_width keepouts site_dbu row_dbu core_lx
  set step [expr {10 * $site_dbu}]
  set reach [um $::env(SPARE_SEARCH)]
  set candidates {}
  foreach row_y $row_ys {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      set lx [expr {$core_lx + (($x - $spare_width / 2 + $dx - $core_lx) / $site_dbu) * $site_dbu}]
      lappend candidates [list [expr {hypot($dx, $row_y - $y)}] $lx $row_y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance lx row_y
    set ux [expr {$lx + $spare_width}]
    set uy [expr {$row_y + 2 * $row_dbu}]
    if {[row_at $row_y $lx $ux] eq "" || [row_at [expr {$row_y + $row_dbu}] $lx $ux] eq ""} {
      continue
    }
    if {[overlaps $lx $row_y $ux $uy $keepouts]} {
      continue
    }
    return [list $lx $row_y]
  }
  return ""
}

# Clusters
file mkdir $build/reports
set listing [open $build/reports/spare_clusters.txt w]
puts $listing "# cluster zone clock x_min y_min x_max y_max (um)"
set clock_nets [dict create]
foreach clock {clk_core clk_reg} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set cluster 0
set spare_area 0
foreach centre $centres {
  lassign $centre zone x y clock
  set place [free_place $x $y]
  if {$place eq ""} {
    fail [format "no free place for a spare cluster within %s um of (%.1f, %.1f)" \
      $::env(SPARE_SEARCH) [to_um $x] [to_um $y]]
  }
  lassign $place lx row_y
  set prefix [format spare_%02d $cluster]

  set insts [dict create]
  set cell_y $row_y
  foreach row_cells $spare_rows {
    set row [row_at $cell_y $lx [expr {$lx + $spare_width}]]
    set cell_x $lx
    foreach {role name} $row_cells {
      set inst [odb::dbInst_create $block [spare_master $name] ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      dict set insts $role $inst
      incr cell_x [[$inst getMaster] getWidth]
      incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    incr cell_y $row_dbu
  }
  lappend keepouts [list $lx $row_y [expr {$lx + $spare_width}] [expr {$row_y + 2 * $row_dbu}]]

  # Inputs
  set tie_nets [dict create]
  foreach {role name} $tie_cells {
    set net [odb::dbNet_create $block ${prefix}_${role}_net]
    set tie [dict get $insts $role]
    [$tie findITerm [expr {$name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $role $net
  }
  set low_count 0
  dict for {role inst} $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect [dict get $clock_nets $clock]}
        RESET_B {$iterm connect [dict get $tie_nets high]}
        default {
          $iterm connect [dict get $tie_nets low[expr {$low_count / $tie_fanout + 1}]]
          incr low_count
        }
      }
    }
  }
  summary floorplan [format "%s: %s, %d cells at (%.2f, %.2f), flop on %s" $prefix $zone [dict size $insts] \
    [to_um $lx] [to_um $row_y] $clock]
  puts $listing [format "%s %s %s %.2f %.2f %.2f %.2f" $prefix $zone $clock [to_um $lx] [to_um $row_y] \
    [to_um [expr {$lx + $spare_width}]] [to_um [expr {$row_y + 2 * $row_dbu}]]]
  incr cluster
}
close $listing
summary floorplan [format "Spare cells: %d clusters of %d cells, %.0f um2" $cluster [dict size $insts] \
  [expr {$spare_area / double([ord::microns_to_dbu 1]) ** 2}]]
