# Block views read back under an empty top, at one corner

set build $::env(BUILD)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set views $build/views
set work $views/work
set lef $views/aligner.lef
set lib $views/aligner_$corner.lib
set lib_min $views/aligner_${corner}_min.lib
if {[info exists ::env(VIEW_LIB)]} {
  set lib $::env(VIEW_LIB)
  set lib_min $::env(VIEW_LIB_MIN)
}
foreach path [list $lef $lib $lib_min] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing or empty"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $lef
read_liberty $::env(STDCELL_LIB_[string toupper $corner])
read_liberty -max $lib
read_liberty -min $lib_min

# Empty top
# Every signal pin of the block goes to a top port of the same name.
set master [[ord::get_db] findMaster $top]
set buses {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set buses $name $direction
  if {$index ne ""} {
    dict lappend bits $name $index
  }
}
set declarations {}
set connections {}
dict for {name direction} $buses {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction ${range}$name"
  lappend connections "    .$name\($name\)"
}
set verilog $work/readback_top.v
set out [open $verilog w]
puts $out "module readback_top (\n[join [dict keys $buses] {, }]\n);"
puts $out "[join $declarations ";\n"];"
puts $out "  $top u_$top (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $verilog
link_design readback_top

# Clocks and zero budgets
# With a zero input delay the setup slack is the period less the block's
# setup requirement and the hold slack is its hold requirement negated. With
# a zero output delay the arrival at an output is its clock-to-output time.
# The clocks are propagated, because with ideal clocks the timer takes the
# model's clock tree delay off every arc, as if the chip's tree were balanced
# to the block's registers.
create_clock -name clk_core -period 8.5 [get_ports clk_core]
create_clock -name clk_reg -period 40 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set periods {clk_core 8.5 clk_reg 40.0}
set groups {
  {w_*} clk_core input
  {n_pulse_start} clk_core input
  {n_reg_*} clk_reg input
  {e_*} clk_core output
  {n_reg_*} clk_reg output
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} clk_core input
  {scan_in[7]} clk_reg input
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} clk_core output
  {scan_out[7]} clk_reg output
}
foreach {patterns clock direction} $groups {
  set ports [get_ports $patterns -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    puts "FAIL no $direction port matches $patterns"
    exit 1
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}
set_load 0.010 [get_ports e_*]
set_load 0.020 [get_ports {n_reg_ack n_reg_rdata* scan_out*}]

proc port_name {pin} {
  set name [get_full_name $pin]
  regsub "^u_$::top/" $name {} name
  return $name
}

# Worst value per port and quantity
proc port_figures {} {
  set figures {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$end pin]
      set clock [get_full_name [$end target_clk]]
      set period [dict get $::periods $clock]
      set slack [sta::time_sta_ui [$end slack]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {[$end is_output_delay]} {
        set key [list [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}] [port_name $pin]]
        set value $arrival
      } elseif {[$end is_check]} {
        set key [list [expr {$side eq "max" ? "setup" : "hold"}] [port_name $pin]]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      } else {
        continue
      }
      if {[dict exists $figures $key]} {
        set kept [dict get $figures $key]
        set value [expr {[lindex $key 0] eq "clock_to_output_min" ? min($value, $kept) : max($value, $kept)}]
      }
      dict set figures $key $value
    }
  }
  return $figures
}

set figures [port_figures]

# Again with the specification's driver on every input, clocks included, as
# sign-off times the block
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
dict for {key value} [port_figures] {
  dict set figures [list driven_[lindex $key 0] [lindex $key 1]] $value
}

set result $work/readback_$corner.txt
if {[info exists ::env(READBACK_RESULT)]} {
  set result $::env(READBACK_RESULT)
}
set out [open $result w]
dict for {key value} $figures {
  puts $out [format "%s %s %.4f" {*}$key $value]
}
close $out

set counts {}
dict for {key value} $figures {
  dict incr counts [lindex $key 0]
}
puts "readback: $result, $counts"
foreach quantity {setup hold clock_to_output_max clock_to_output_min driven_setup driven_hold
    driven_clock_to_output_max driven_clock_to_output_min} {
  if {![dict exists $counts $quantity]} {
    puts "FAIL no $quantity figures at $corner"
    exit 1
  }
}
