# Balanced buffer trees, for the clocks and the resets

# The stage that builds a tree sets up the array tree first: the buffer
# masters, smallest first (sizes), the most loads on a net (fanout), the loads
# that each net above the leaves keeps free (spare), the name prefixes of the
# buffers and their nets (buffer, net), the nets' signal type (type), and a
# buffer count that starts at 0 (count).

proc pin_points {iterms} {
  lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Groups of equal size, cut across the longer side of the spread each time
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  concat [split_points [lrange $sorted 0 $cut-1] $first] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc add_buffer {input x y} {
  global block tree
  incr tree(count)
  set inst [odb::dbInst_create $block [lindex $tree(sizes) 0] $tree(buffer)_$tree(count)]
  set net [odb::dbNet_create $block $tree(net)_$tree(count)]
  $net setSigType $tree(type)
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $net
}

# Sinks that a buffer at the given level carries at most, the leaves being
# level 1. A leaf drives a full fanout of sinks, and the buffer above the
# leaves keeps tree(spare) loads free (one for a memory clock pin in the
# clock trees).
proc carry {level} {
  global tree
  if {$level == 0} {
    return 1
  }
  set sinks $tree(fanout)
  if {$level >= 2} {
    set sinks [expr {$sinks * ($tree(fanout) - $tree(spare))}]
  }
  for {set index 3} {$index <= $level} {incr index} {
    set sinks [expr {$sinks * $tree(fanout)}]
  }
  return $sinks
}

# Sinks that a net reaches through the given number of buffer levels
proc reach {levels} {
  global tree
  expr {($levels == 1 ? $tree(fanout) - $tree(spare) : $tree(fanout)) * [carry $levels]}
}

# Exactly the given number of buffer levels between the net and every sink
# The two lowest levels take as few buffers as their loads allow, so that
# the leaves and the buffers above them are full. Higher up, the groups
# split evenly as before, which keeps the long wires of the upper levels
# short and alike: with full upper levels too, the ungated clock tree's eight
# top nets crossed the die, and the port registers at the west edge came
# 0.37 ns after the clock mean in the estimate of the port clock check.
proc grow {net points levels} {
  global tree
  set count [llength $points]
  if {$levels == 0} {
    if {$count > $tree(fanout)} {
      fail "[$net getName] would drive $count sinks"
    }
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return
  }
  if {$count > [reach $levels]} {
    fail "[$net getName] cannot reach $count sinks through $levels levels"
  }
  set groups [expr {int(ceil($count / double([carry $levels])))}]
  if {$levels > 2} {
    set even [expr {int(ceil(pow($count, 1.0 / ($levels + 1)) - 1e-9))}]
    set groups [expr {min(max($groups, $even), $tree(fanout))}]
  }
  foreach group [split_points $points [expr {min($groups, $count)}]] {
    lassign [centre $group] x y
    grow [add_buffer $net $x $y] $group [expr {$levels - 1}]
  }
}

proc least_levels {count} {
  set levels 0
  while {[reach $levels] < $count} {
    incr levels
  }
  return $levels
}

# Buffer sizes
# Each buffer takes the next of tree(sizes) while the slew at any of its loads
# in the given scene is over the slew bound or, where a delay bound is given,
# the delay from its input to its latest load is over it at the slow corner.
# A leaf over close sinks stays small, a buffer with a long wire grows. The
# sizing passes taken are returned.
proc load_slew {inst scene} {
  set net [[$inst findITerm X] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq [$net getFirstOutput]} {
      continue
    }
    set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]])}]
    }
  }
  return $worst
}

proc stage_delay {inst} {
  set net [[$inst findITerm X] getNet]
  set start [get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq [$net getFirstOutput]} {
      continue
    }
    set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    set worst [expr {max($worst, $arrival - $start)}]
  }
  return $worst
}

proc size_tree {insts scene slew {delay ""}} {
  global tree
  for {set pass 1} {$pass <= 16} {incr pass} {
    estimate_parasitics -placement
    set grown 0
    foreach inst $insts {
      set index [lsearch -exact $tree(sizes) [$inst getMaster]]
      if {$index < [llength $tree(sizes)] - 1 && ([load_slew $inst $scene] > $slew
          || ($delay ne "" && [stage_delay $inst] > $delay))} {
        $inst swapMaster [lindex $tree(sizes) [expr {$index + 1}]]
        incr grown
      }
    }
    set passes $pass
    if {$grown == 0} {
      break
    }
  }
  return $passes
}
