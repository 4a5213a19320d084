# Open check and clock wire round trip of the eco stage on one routed database

source $::env(FLOW_DIR)/common.tcl

# The stage's wire procedures, taken from the stage script without running it
set procedures {wire_steps write_wire joined root_node join_nodes open_nets}
set fh [open $::env(FLOW_DIR)/eco.tcl]
set command ""
foreach line [split [read $fh] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (\S+)} $command -> name] && $name in $procedures} {
      eval $command
    }
    set command ""
  }
}
close $fh
foreach name $procedures {
  if {[info procs $name] eq ""} {
    fail "procedure $name not found in eco.tcl"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]

proc report {line} {
  puts $line
  puts $::out $line
}

# Routed database as it is
set start [clock milliseconds]
set open [open_nets]
report "routed: open nets [llength $open] [lrange $open 0 4], [expr {([clock milliseconds] - $start) / 1000}] s"

# Every clock wire made FIXED and ROUTED again
set clocks 0
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set steps [wire_steps $net]
  write_wire $net $steps FIXED
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    lappend changed "[$net getName] not FIXED"
  }
  write_wire $net $steps ROUTED
  if {[wire_steps $net] ne $steps} {
    lappend changed [$net getName]
  }
  incr clocks
}
report "round trip: $clocks clock wires, [llength $changed] changed [lrange $changed 0 4]"

# One clock wire segment removed
set net [$block findNet $::env(CHECK_NET)]
set steps [wire_steps $net]
set first [lsearch -index 0 $steps path]
set second [lsearch -start [expr {$first + 1}] -index 0 $steps path]
set third [lsearch -start [expr {$second + 1}] -index 0 $steps path]
set removed [lrange $steps $second [expr {$third - 1}]]
write_wire $net [lreplace $steps $second [expr {$third - 1}]] ROUTED
set open [open_nets]
report "segment removed from [$net getName] ($removed): open nets [llength $open] [lrange $open 0 4]"
close $out

if {[llength $changed] > 0} {
  fail "clock wires changed by the round trip"
}
if {$open ne [list [$net getName]]} {
  fail "the open check did not find the one broken net"
}
