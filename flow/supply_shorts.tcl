# Supply shorts
# Returns one line for each place where a VDD shape and a VSS shape of the
# special wiring overlap on the same metal layer, at most 20 lines. A via
# counts with its whole outline on each metal layer that it joins, which is
# stricter than its real enclosures, so a hit may also be a spacing miss; both
# need a look. Shapes are binned by layer into 20 um squares.
proc supply_shorts {block} {
  set bin 20000
  set shapes [dict create]
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      return [list "no net $net"]
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
              dict lappend shapes $net,[$layer getName] [list [expr {$vx + [$part xMin]}] \
                [expr {$vy + [$part yMin]}] [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
            }
          }
        } else {
          dict lappend shapes $net,[[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # VSS shapes go into bins, and each VDD shape is compared with its bins.
  set bins [dict create]
  dict for {key rects} $shapes {
    lassign [split $key ,] net layer
    if {$net ne "VSS"} {
      continue
    }
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend bins $layer,$bx,$by $rect
        }
      }
    }
  }
  set found {}
  set units [$block getDbUnitsPerMicron]
  dict for {key rects} $shapes {
    lassign [split $key ,] net layer
    if {$net ne "VDD"} {
      continue
    }
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins $layer,$bx,$by]} {
            continue
          }
          foreach other [dict get $bins $layer,$bx,$by] {
            lassign $other u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
              set line [format "VDD to VSS on %s at %.3f %.3f um" $layer \
                [expr {double(max($x0, $u0)) / $units}] [expr {double(max($y0, $v0)) / $units}]]
              if {$line ni $found} {
                lappend found $line
                if {[llength $found] >= 20} {
                  return $found
                }
              }
            }
          }
        }
      }
    }
  }
  return $found
}
