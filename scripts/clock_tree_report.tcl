# Clock tree figures of a database after the clock tree stage

source [file join [file dirname [info script]] clock_session.tcl]

read_clock_design CLOCK_TREE_DB $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]
set fanout_limit $::env(CTS_FANOUT)

# Clock network
# Each clock is followed from its port through buffers and clock gates to
# the flops and memories. A cell that is none of these stops the report,
# since its figures would be wrong.
proc walk {clock port_net} {
  global tree fanout_limit
  set nets [list $port_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    dict lappend tree($clock) nets $net
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      incr loads
      if {[[$inst getMaster] isBlock]} {
        dict lappend tree($clock) memories $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        dict incr tree($clock) $master
        dict lappend tree($clock) buffers $inst
        lappend nets [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        dict lappend tree($clock) gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
        dict lappend tree($clock) flops $iterm
      } else {
        fail_check "$clock: [$inst getName] ($master) on clock net [$net getName] is no buffer, gate or register"
      }
    }
    if {$loads > $fanout_limit} {
      dict lappend tree($clock) wide [list [$net getName] $loads]
    }
  }
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm [get_property [lindex [get_property $clock sources] 0] name]]
  set tree($name) {}
  walk $name [$port getNet]
  foreach part {buffers gates flops memories nets wide} {
    if {![dict exists $tree($name) $part]} {
      dict set tree($name) $part {}
    }
  }
  if {[llength [dict get $tree($name) buffers]] == 0} {
    fail_check "$name: no clock tree, no buffer between the port and its [llength [dict get $tree($name) flops]] flops"
  }
  foreach entry [dict get $tree($name) wide] {
    puts "FAIL $name: net [lindex $entry 0] drives [lindex $entry 1] clock loads, over the limit of $fanout_limit"
  }
  if {[llength [dict get $tree($name) wide]] > 0} {
    fail_check "$name: the tree breaks the fanout limit"
  }
  lappend clocks $name
}

# Clock arrival and slew at a register clock pin
# Arrival is the rising edge, late (max) or early (min), at one scene, over
# every tag that carries this clock.
proc arrival {iterm clock scene side} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set time ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\d+ (\S+) \^(min|max) (\S+) ([v^]) \(clock (\S+)\)} $tag -> tag_scene tag_side name edge mode]} {
      fail_check "unparsed clock arrival at [get_full_name $pin]: $tag"
    }
    if {$tag_scene ne $scene || $name ne $clock || $edge ne "^"} {
      continue
    }
    if {$mode ne "prop"} {
      fail_check "$clock is not propagated at [get_full_name $pin]"
    }
    set value [sta::time_sta_ui [$path arrival]]
    if {$time eq "" || ($side eq "max" && $value > $time) || ($side eq "min" && $value < $time)} {
      set time $value
    }
  }
  $paths finish
  if {$time eq ""} {
    fail_check "$clock does not reach [get_full_name $pin] at the $scene corner"
  }
  return $time
}

proc slew {iterm scene} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  set value [string trim [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene $scene]] max 0 4]]
  if {![string is double -strict $value]} {
    fail_check "unparsed slew at [get_full_name $pin]: $value"
  }
  return $value
}

proc span {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

# Wire length
# The placement estimate gives clock nets that reach no register clock pin
# the clock layers' capacitance per micron and every other net the signal
# value, so a net's length is its wire capacitance over the value it took.
set typical [sta::find_scene typ]
set clock_c [est::wire_clk_capacitance $typical]
set signal_c [est::wire_signal_capacitance $typical]
if {$clock_c <= 0 || $signal_c <= 0} {
  fail_check "no wire capacitance per micron for the estimate ($clock_c, $signal_c)"
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins $pin 1
}

proc wire_length {net} {
  global clock_c signal_c typical register_clock_pins
  set trunk [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[dict exists $register_clock_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
      set trunk 0
    }
  }
  set capacitance [[sta::find_net [$net getName]] wire_capacitance $typical max]
  list [expr {$capacitance / ($trunk ? $clock_c : $signal_c) * 1e6}] $trunk
}

# Figures by clock
foreach clock $clocks {
  set flops [dict get $tree($clock) flops]
  set memories [dict get $tree($clock) memories]
  puts "$clock: [llength $flops] flops, [llength $memories] memories, [llength [dict get $tree($clock) gates]] clock gates"

  set counts {}
  foreach inst [dict get $tree($clock) buffers] {
    dict incr counts [[$inst getMaster] getName]
  }
  set parts {}
  foreach master [lsort [dict keys $counts]] {
    lappend parts "[dict get $counts $master] $master"
  }
  puts "$clock: [llength [dict get $tree($clock) buffers]] tree buffers ([join $parts {, }])"

  set late [lmap iterm $flops {arrival $iterm $clock slow max}]
  set early [lmap iterm $flops {arrival $iterm $clock slow min}]
  lassign [span $late] late_low late_high late_skew
  lassign [span $early] early_low early_high early_skew
  puts [format "%s flops, slow corner: insertion delay %.3f to %.3f ns late, %.3f to %.3f ns early, skew %.3f ns late, %.3f ns early" \
    $clock $late_low $late_high $early_low $early_high $late_skew $early_skew]
  if {[llength $memories] > 0} {
    set memory_late [lmap iterm $memories {arrival $iterm $clock slow max}]
    set memory_early [lmap iterm $memories {arrival $iterm $clock slow min}]
    lassign [span $memory_late] low high
    lassign [span $memory_early] early_low early_high
    lassign [span [concat $late $memory_late]] all_low all_high all_skew
    puts [format "%s memories, slow corner: insertion delay %.3f to %.3f ns late, %.3f to %.3f ns early, late skew with the flops %.3f ns" \
      $clock $low $high $early_low $early_high $all_skew]
  }
  lassign [span [lmap iterm [concat $flops $memories] {slew $iterm typ}]] low high
  puts [format "%s register clock pins, typical corner: slew %.0f to %.0f ps" $clock [expr {$low * 1000}] [expr {$high * 1000}]]

  set length 0.0
  set trunk 0.0
  set wire 0.0
  set pins 0.0
  foreach net [dict get $tree($clock) nets] {
    set sta_net [sta::find_net [$net getName]]
    lassign [wire_length $net] net_length trunk_net
    set length [expr {$length + $net_length}]
    if {$trunk_net} {
      set trunk [expr {$trunk + $net_length}]
    }
    set wire [expr {$wire + [$sta_net wire_capacitance $typical max]}]
    set pins [expr {$pins + [$sta_net pin_capacitance $typical max]}]
  }
  puts [format "%s, typical corner: %d clock nets, %.0f um of wire (Steiner estimate, %.0f um of it at the trunk layers' values), %.1f pF of wire and %.1f pF of pins" \
    $clock [llength [dict get $tree($clock) nets]] $length $trunk [expr {$wire * 1e12}] [expr {$pins * 1e12}]]
}

# Power at the typical corner
# Clock nets switch at their clock's rate, through the clock gates as well
# (the enables are not weighed). Every other net takes OpenSTA's propagation
# from an activity of 0.1 of the clock at the inputs. The clock group holds
# the tree buffers and clock gates with the nets they drive, flop clock pins
# included. The flops' own clock power is in the sequential group.
set_power_activity -input -activity 0.1
utl::redirectStringBegin
report_power -scene typ -digits 6
set power_report [utl::redirectStringEnd]
set groups {}
foreach line [split $power_report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Clock Sequential Total} {
  if {![dict exists $groups $group]} {
    fail_check "no $group line in the power report"
  }
}
foreach group {Clock Sequential Total} {
  lassign [dict get $groups $group] internal switching leakage total
  puts [format "Power, typical corner, %s: %.2f mW (%.2f internal, %.2f switching, %.3f leakage)" \
    [string tolower $group] [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
