# Memory list from the kit, less the withdrawn shapes

set build $::env(BUILD)
set sram_dir $::env(SRAM_DIR)
set withdrawn $::env(WITHDRAWN_MEMORIES)
file mkdir $build/setup

# Memory abstracts with the gate area that the router may load
# The antenna deck sums a memory input's inner wiring with the routed metal
# in front of the pin, where the router sees only the routed metal over the
# pin's ANTENNAGATEAREA. The copy scales that area by
# (kit ratio - inner ratio) / kit ratio, so that the router's limit leaves room
# for the inner ratio. The inner ratio is the pin's ANTENNAMAXAREACAR on the
# gate's layer plus the pin shape over the gate area, since the LEF value
# leaves the pin shape out (A_DIN of the delay buffer memory: 9.84 + 0.34,
# 0.20085 to 0.19063 um2).
proc scaled_memory_lef {source target} {
  set kit_ratio $::env(ANTENNA_RATIO)
  set fh [open $source]
  set lines [split [read $fh] \n]
  close $fh

  # Pins: inner ratio by layer and pin shape area
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
      set input($pin) 0
      set shape($pin) 0.0
      set car($pin) {}
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne ""} {
      set words [string trim $line]
      if {[regexp {^DIRECTION INPUT\M} $words]} {
        set input($pin) 1
      } elseif {[string match ANTENNAMAXAREACAR* $words]} {
        if {![regexp {^ANTENNAMAXAREACAR ([0-9.eE+-]+) LAYER (\S+) ;$} $words -> value layer]
            || ![string is double -strict $value]} {
          error "setup: [file tail $source] $pin: cannot read '$words'"
        }
        dict set car($pin) $layer $value
      } elseif {[string match RECT* $words]} {
        if {![regexp {^RECT ([0-9.-]+) ([0-9.-]+) ([0-9.-]+) ([0-9.-]+) ;$} $words -> x1 y1 x2 y2]} {
          error "setup: [file tail $source] $pin: cannot read '$words'"
        }
        set shape($pin) [expr {$shape($pin) + abs(($x2 - $x1) * ($y2 - $y1))}]
      } elseif {[string match POLYGON* $words]} {
        error "setup: [file tail $source] $pin: a polygon pin shape is not read"
      }
    }
  }

  # Copy with each input gate area scaled
  set out {}
  set scaled 0
  set worst 0.0
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
      set gates 0
    } elseif {$pin ne "" && [regexp {^  END } $line]} {
      if {$input($pin) && $gates == 0} {
        error "setup: [file tail $source] $pin: input pin without ANTENNAGATEAREA"
      }
      set pin ""
    } elseif {$pin ne "" && [string match ANTENNAGATEAREA* [string trim $line]]} {
      set words [string trim $line]
      if {![regexp {^ANTENNAGATEAREA ([0-9.eE+-]+) LAYER (\S+) ;$} $words -> area layer]
          || ![string is double -strict $area] || $area <= 0} {
        error "setup: [file tail $source] $pin: cannot read '$words'"
      }
      incr gates
      if {$input($pin)} {
        if {![dict exists $car($pin) $layer]} {
          error "setup: [file tail $source] $pin: no ANTENNAMAXAREACAR on $layer"
        }
        set inner [expr {[dict get $car($pin) $layer] + $shape($pin) / $area}]
        if {$inner >= $kit_ratio} {
          error "setup: [file tail $source] $pin: inner ratio $inner reaches the kit's $kit_ratio"
        }
        set worst [expr {max($worst, $inner)}]
        regexp {^(\s*)} $line -> indent
        set line [format "%sANTENNAGATEAREA %.5f LAYER %s ;" $indent \
          [expr {$area * ($kit_ratio - $inner) / $kit_ratio}] $layer]
        incr scaled
      }
    }
    lappend out $line
  }
  if {$scaled == 0} {
    error "setup: [file tail $source] has no ANTENNAGATEAREA to scale"
  }
  set fh [open $target w]
  puts -nonewline $fh [join $out \n]
  close $fh
  puts [format "setup: %s: %d input gate areas scaled, largest inner ratio %.2f" \
    [file tail $source] $scaled $worst]
  return $target
}

# Memory views
set lines {}
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn} {
    puts "setup: $name is withdrawn and left out of the memory list"
    continue
  }
  set views [list $name $lef]
  foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    lappend views $sram_dir/lib/${name}_$corner.lib
  }
  lappend views $sram_dir/verilog/$name.v
  foreach path [lrange $views 1 end] {
    if {![file exists $path]} {
      error "setup: $name has no view $path"
    }
  }
  lset views 1 [scaled_memory_lef $lef [file normalize $build/setup/$name.lef]]
  lappend lines [join $views " "]
}
if {[llength $lines] == 0} {
  error "setup: no memory views found under $sram_dir"
}

# Standard-cell views for the flow
# The antenna diode's input gets a fanout load of 0 in the flow's copies of the
# kit's Liberty, so that the resizer counts fanout as sign-off does, with the
# diodes aside. Counted as loads, 6 to 9 diodes on a net of 4 to 7 gates broke
# the limit of 8 in run 9, and the eco stage split those nets with buffers
# that cost 1.6 ns of setup once routed.
foreach corner {SLOW TYP FAST} {
  set source $::env(STDCELL_LIB_$corner)
  set fh [open $source]
  set text [read $fh]
  close $fh
  set cell [string first "cell (sg13g2_antennanp)" $text]
  set pin [string first "pin (A) \{" $text $cell]
  if {$cell < 0 || $pin < 0} {
    error "setup: no input pin of sg13g2_antennanp in $source"
  }
  set end [expr {$pin + [string length "pin (A) \{"]}]
  set out [open $build/setup/[file tail $source] w]
  puts -nonewline $out [string range $text 0 [expr {$end - 1}]]
  puts -nonewline $out "\n      fanout_load : 0;"
  puts -nonewline $out [string range $text $end end]
  close $out
}

set out [open $build/setup/memories.txt w]
puts $out "# name lef slow_lib typ_lib fast_lib verilog"
puts $out [join $lines \n]
close $out
puts "setup: [llength $lines] memories listed in $build/setup/memories.txt"
