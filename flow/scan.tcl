# Scan chains stitched by location

set block [ord::get_db_block]

# Port and instance names are kept with escaped brackets in the database.
proc plain {name} {
  string map {\\ ""} $name
}
proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[plain [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  fail "no port $name"
}

# Clock of every scan flop
# We walk from each clock pin back through clock gates and buffers to a clock
# port. An inverter on the way would mix edges in a chain, so it stops the flow.
set clock_inputs {sg13g2_slgcp_1 CLK sg13g2_lgcp_1 CLK}
proc clock_source {net} {
  global clock_inputs clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[dict exists $clock_inputs $name]} {
      set input [dict get $clock_inputs $name]
    } elseif {[string match sg13g2_buf_* $name]} {
      set input A
    } else {
      fail "clock net [$net getName] is driven by a $name, which scan stitching does not pass"
    }
    set source [clock_source [[[$driver getInst] findITerm $input] getNet]]
  }
  set clock_of_net($net) $source
  return $source
}

set flops {}
set domain [dict create]
# Spare flops stay off the chains until they are used.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core clk_reg}} {
    fail "[$inst getName] is clocked from $clock"
  }
  dict lappend domain $clock $inst
  lappend flops $inst
}

# Synchronizer first stages
# A flop is a first stage when its D comes straight from a flop on the other
# clock, or when its name marks it as one. No chain may end on such a flop.
set first_stages [dict create]
foreach inst $flops {
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  set crossing 0
  if {$source ne "NULL" && [[$source getInst] findITerm SCD] ne "NULL"} {
    set from [clock_source [[[$source getInst] findITerm CLK] getNet]]
    set to [clock_source [[$inst findITerm CLK] getNet]]
    set crossing [expr {$from ne $to}]
  }
  if {$crossing || [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set first_stages $inst 1
  }
}

# Order within a band
# A chain runs east along the upper half of its band and back west along the
# lower half, so that both ends lie near the scan ports on the west edge.
proc location_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $upper $lower] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Chains 0 to 6 split the core clock flops into bands of equal count, from the
# bottom up. Chain 7 holds the register clock flops.
set core_points {}
foreach inst [dict get $domain clk_core] {
  lappend core_points [list $inst [lindex [$inst getLocation] 1]]
}
set core_points [lsort -integer -index 1 $core_points]
set chains {}
set count [llength $core_points]
for {set chain 0} {$chain < $::env(CORE_CHAINS)} {incr chain} {
  set first [expr {$chain * $count / $::env(CORE_CHAINS)}]
  set last [expr {($chain + 1) * $count / $::env(CORE_CHAINS) - 1}]
  set members {}
  foreach point [lrange $core_points $first $last] {
    lappend members [lindex $point 0]
  }
  lappend chains [location_order $members]
}
lappend chains [location_order [dict get $domain clk_reg]]

# Keep first stages off the chain ends
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [dict exists $first_stages [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < 0} {
    fail "a scan chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $end]
  set chain [lreplace $chain $end $end]
  lappend ordered [concat $chain [list $tail]]
}

# Stitching
set report [open $build/scan_chains.txt w]
puts $report "# chain position instance clock"
set chain 0
foreach members $ordered {
  set clock [expr {$chain < $::env(CORE_CHAINS) ? "clk_core" : "clk_reg"}]
  set previous [[find_port "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $report "$chain $position [plain [$inst getName]] $clock"
    incr position
  }

  # The last flop takes over the scan output from its tie cell.
  set port [find_port "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    } else {
      fail "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
  }
  $port disconnect
  odb::dbNet_destroy $old_net
  $port connect $previous
  puts "Scan chain $chain: [llength $members] flops on $clock"
  incr chain
}
close $report
