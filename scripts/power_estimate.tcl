# Power of a database on the workload's activity, typical corner, functional mode

source $::env(FLOW_DIR)/common.tcl

proc fail_estimate {message} {
  puts "POWER ESTIMATE FAIL $message"
  exit 1
}

set database $::env(POWER_DB)
set activity $::env(POWER_SAIF)
set out $::env(POWER_OUT)
set libraries [concat [list $build/setup/[file tail $::env(STDCELL_LIB_TYP)]] $::env(POWER_MEMORY_LIBS)]
foreach file [concat [list $database $activity] $libraries] {
  if {![file exists $file]} {
    fail_estimate "$file is missing"
  }
}

# Design at the typical corner
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_tree_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_design_constraints
set_parasitics
estimate_parasitics -placement

# Activity
# The bench's netlist sits at workload_activity.bench.dut.
if {[catch {read_saif -scope workload_activity/bench/dut $activity} message]} {
  fail_estimate "could not read $activity: $message"
}
utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  fail_estimate "no pin in the annotation report"
}
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated $pins $coverage]
if {$coverage < $::env(POWER_MIN_ANNOTATED)} {
  fail_estimate [format "activity covers %d of %d pins (%.1f%%, at least %s%%)" \
    $annotated $pins $coverage $::env(POWER_MIN_ANNOTATED)]
}

# Clock tree allowance
# Before the tree is built, its power comes from the count of clock sinks at
# an energy per sink and clock cycle that the estimate found on a built tree.
set allowance 0.0
if {!$::clock_tree_built} {
  foreach clock [all_clocks] {
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    set watts [expr {$sinks * $::env(POWER_TREE_SINK_FJ) * 1e-15 / ([get_property $clock period] * 1e-9)}]
    puts [format "clock tree allowance: %s, %d sinks, %.3f mW" [get_name $clock] $sinks [expr {1e3 * $watts}]]
    set allowance [expr {$allowance + $watts}]
  }
}
set fh [open $out/clock_tree_allowance.txt w]
puts $fh $allowance
close $fh

# Power of the design and of each instance
report_power
set scene [sta::cmd_scene]
set table [open $out/openroad_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ ""} [get_full_name $inst]]
  puts $table [join [concat [list $name [get_property $inst ref_name]] [sta::instance_power $inst $scene]] \t]
}
close $table
