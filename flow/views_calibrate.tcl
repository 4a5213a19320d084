# Timing models of one corner, moved onto the block's own port figures
#
# The raw model carries no on-chip variation and was timed with an ideal slew
# at the clock pins. Under an empty top with the specification's drivers it
# reads each port up to 0.3 ns easier than the block itself. Every setup and
# hold constraint and every clock-to-output table of a pin is moved by the
# difference at that pin. One table can't serve both the latest and the
# earliest output times, which differ by the derates, so the corner gets two
# libraries: aligner_CORNER.lib for max and aligner_CORNER_min.lib for min.

set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set work $views/work

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figures {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set found {}
  set fh [open $path]
  foreach line [split [read $fh] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      fail "$path: unreadable line: $line"
    }
    dict set found [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $fh
  return $found
}

set target [figures $work/target_$corner.txt]
set view [figures $work/raw_readback_$corner.txt]

# Shift of each pin's arcs
# The reset pins' recovery arcs come from the constraints' bound on the path
# to each reset synchronizer, not from a clock relation, so they stay as
# written and the chip treats the resets as asynchronous.
set unmoved {rst_core_n rst_reg_n}

proc shift {kind port} {
  global target view
  lassign [dict get {
    setup_rising {driven_setup setup}
    hold_rising {driven_hold hold}
    rising_edge,max {driven_clock_to_output_max clock_to_output_max}
    rising_edge,min {driven_clock_to_output_min clock_to_output_min}
  } $kind] view_key target_key
  if {![dict exists $view $view_key $port]} {
    fail "the raw model's read-back has no $view_key figure at $port"
  }
  if {![dict exists $target $target_key $port]} {
    fail "the block has no $target_key figure at $port"
  }
  expr {[dict get $target $target_key $port] - [dict get $view $view_key $port]}
}

# Two libraries from the raw one
set fh [open $work/aligner_${corner}_raw.lib]
set raw [split [read $fh] \n]
close $fh

foreach {side file} [list max $views/aligner_$corner.lib min $views/aligner_${corner}_min.lib] {
  set lines {}
  set pin ""
  set kind ""
  set table ""
  set moved 0
  set shifts {}
  foreach line $raw {
    if {[regexp {^library \((\S+)\) \{$} $line -> name] && $side eq "min"} {
      set line "library (${name}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set kind ""
      set table ""
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
        $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set moving [expr {($kind in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint})
        || ($kind eq "rising_edge" && $table in {cell_rise cell_fall})}]
      if {$moving && $pin in $unmoved} {
        set moving 0
      }
      if {$moving} {
        set key [expr {$kind eq "rising_edge" ? "$kind,$side" : $kind}]
        if {![dict exists $shifts $key $pin]} {
          dict set shifts $key $pin [shift $key $pin]
        }
        set delta [dict get $shifts $key $pin]
        set numbers {}
        foreach value [split $values ,] {
          lappend numbers [format %.5f [expr {[string trim $value] + $delta}]]
        }
        set line "$head[join $numbers ,]$tail"
        incr moved
      }
    }
    lappend lines $line
  }
  if {$moved == 0} {
    fail "no arc moved in the $side model at $corner"
  }
  set out [open $file w]
  puts -nonewline $out [join $lines \n]
  close $out

  # Largest shift of each kind
  set report {}
  dict for {key pins} $shifts {
    set values [dict values $pins]
    lappend report [format "%s %d pins %+.3f to %+.3f ns" $key [dict size $pins] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "Timing model ($side): $file, $moved tables moved: [join $report {, }]"
}
