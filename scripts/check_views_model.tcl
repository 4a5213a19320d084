# A corner's timing models read back under the driven top, against the
# block's own port figures: no port may read more than 20 ps easier
# With "partial", ports that the block's figures leave out are counted, not
# failed (sign-off names only the worst start of each endpoint).

lassign $argv readback target partial
set limit 0.020

proc figures {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing or empty"
    exit 1
  }
  set found {}
  set fh [open $path]
  foreach line [split [read $fh] \n] {
    if {[string trim $line] eq "" || [lindex $line 0] eq "reference"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      puts "FAIL $path: unreadable line: $line"
      exit 1
    }
    dict set found [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $fh
  return $found
}

set view [figures $readback]
set block [figures $target]

# Optimism is the amount by which the model makes a port easier: a smaller
# setup or hold requirement, an earlier latest output or a later earliest one.
set failed 0
set compared 0
foreach {quantity sign} {setup 1 hold 1 clock_to_output_max 1 clock_to_output_min -1} {
  if {![dict exists $view driven_$quantity]} {
    puts "FAIL $readback has no driven_$quantity figures"
    exit 1
  }
  set worst ""
  set worst_port ""
  set best ""
  set missing 0
  dict for {port value} [dict get $view driven_$quantity] {
    if {![dict exists $block $quantity $port]} {
      if {$partial eq "partial"} {
        incr missing
      } else {
        puts "FAIL $port: the model gives $quantity, the block has no figure"
        incr failed
      }
      continue
    }
    set optimism [expr {$sign * ([dict get $block $quantity $port] - $value)}]
    if {$optimism > $limit} {
      puts [format "FAIL %s %s: the model is %.3f ns optimistic" $port $quantity $optimism]
      incr failed
    }
    if {$worst eq "" || $optimism > $worst} {
      set worst $optimism
      set worst_port $port
    }
    if {$best eq "" || $optimism < $best} {
      set best $optimism
    }
    incr compared
  }
  dict for {port value} [dict get $block $quantity] {
    if {![dict exists $view driven_$quantity $port]} {
      puts "note: $port has a $quantity figure in the block and no arc in the model"
    }
  }
  if {$worst eq ""} {
    puts "FAIL no $quantity figure compared"
    exit 1
  }
  puts [format "%s: %d of %d ports, optimism %+.4f ns at worst (%s), pessimism %.4f ns at most" \
    $quantity [expr {[dict size [dict get $view driven_$quantity]] - $missing}] \
    [dict size [dict get $view driven_$quantity]] $worst $worst_port [expr {-$best}]]
}
if {$failed > 0} {
  puts "FAIL $failed port figures of the model are optimistic by more than [expr {$limit * 1000}] ps or unmatched"
  exit 1
}
puts "PASS $compared port figures within [expr {$limit * 1000}] ps of the block's or pessimistic"
