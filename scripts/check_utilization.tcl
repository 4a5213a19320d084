# Utilization of the floorplan against its target, and of the placed design

foreach name {NETLIST_DB FLOORPLAN_DB UTILIZATION DIE_WIDTH DIE_HEIGHT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# Standard cells and macros over the core area
# Fill and tap cells are not counted. A flop without a scan input means that
# scan replacement has not run, and the figure would be too low.
proc utilization {path} {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL $path cannot be read: $message"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      continue
    }
    if {[string match sg13g2_df* [$master getName]]} {
      puts "FAIL $path holds [$inst getName], a [$master getName], before scan replacement"
      exit 1
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
      }
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  if {$cells == 0 || $core_area <= 0} {
    puts "FAIL $path has no standard cells or no core"
    exit 1
  }
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
  set height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]
  if {abs($width - $::env(DIE_WIDTH)) > 0.001 || abs($height - $::env(DIE_HEIGHT)) > 0.001} {
    puts [format "FAIL die of %s is %.2f x %.2f um, not the frozen %.2f x %.2f um" \
      $path $width $height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
    exit 1
  }
  set value [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "%s: %d standard cells %.0f um2 (spares %.0f um2), macros %.0f um2, core %.0f um2, utilization %.2f%%, %.2f%% without the spares" \
    $path $cells $cell_area $spare_area $macro_area $core_area [expr {100.0 * $value}] \
    [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
  return $value
}

set target $::env(UTILIZATION)
set floorplan [utilization $::env(FLOORPLAN_DB)]
set placed [utilization $::env(NETLIST_DB)]

if {abs($floorplan - $target) > 0.01} {
  puts [format "FAIL utilization at the floorplan %.2f%%, target %.2f%% within 1 point" \
    [expr {100.0 * $floorplan}] [expr {100.0 * $target}]]
  exit 1
}
puts [format "PASS utilization at the floorplan %.2f%%, target %.2f%% within 1 point, placed %.2f%%" \
  [expr {100.0 * $floorplan}] [expr {100.0 * $target}] [expr {100.0 * $placed}]]
