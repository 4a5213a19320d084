# Supply grid shapes
# Counts the special wiring of VDD and VSS by net, layer and the shape type
# that pdngen gives it (FOLLOWPIN, STRIPE, RING, DRCFILL), vias left out.
proc grid_shapes {block} {
  set counts [dict create]
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      continue
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr counts [list $net [[$box getTechLayer] getName] [$box getWireShapeType]]
        }
      }
    }
  }
  return $counts
}

# Grid against its request
# The request lists {layer type} pairs. Returns one line for each pair that a
# net lacks and for each pair found that was not asked for. DRCFILL, the pads
# that pdngen adds in its via stacks, is never asked for and never a fault.
proc grid_shape_faults {counts request} {
  set faults {}
  foreach net {VDD VSS} {
    foreach pair $request {
      lassign $pair layer type
      if {![dict exists $counts [list $net $layer $type]]} {
        lappend faults "$net has no $type shapes on $layer"
      }
    }
  }
  dict for {key count} $counts {
    lassign $key net layer type
    if {$type ne "DRCFILL" && [list $layer $type] ni $request} {
      lappend faults "$net has $count $type shapes on $layer, which the grid does not ask for"
    }
  }
  return $faults
}

proc grid_shape_table {counts} {
  set lines [list [format "%-4s %-10s %-10s %s" net layer type shapes]]
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "%-4s %-10s %-10s %d" {*}$key [dict get $counts $key]]
  }
  join $lines \n
}
