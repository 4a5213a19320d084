# Floorplan, macros, pins and scan flops

source $::env(FLOW_DIR)/common.tcl

read_abstracts
read_libraries
read_verilog $build/1_synth.v
link_design $top
read_design_constraints

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {int(round([ord::microns_to_dbu $value]))} }
proc to_um {value} { ord::dbu_to_microns $value }

# Netlist clean-up
# We take out the buffers that ABC inserted for its own load model, because
# repair_design rebuffers from the real placement. The ties are split first so
# that no buffer is left between a tie cell and its loads.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
remove_buffers

# Scan twins
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    fail "[$inst getName] is a $master, which has no scan twin"
  }
}

# Outline
# The die is the frozen outline. The cell area counts every flop at its scan
# twin's size, so that the utilization reported here holds after scan
# replacement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
if {[um $core_width] % [$site getWidth] != 0 || [um $core_height] % [$site getHeight] != 0} {
  fail "core $core_width x $core_height um is not a whole number of sites and rows"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Die, core and rows
# We build the rows ourselves, because initialize_floorplan snaps the core
# corner to the site grid counted from the die corner and the core must sit
# exactly one margin inside the die on every side.
$block setDieArea [odb::new_Rect 0 0 [um $die_width] [um $die_height]]
set core_lx [um $margin]
set core_ly [um $margin]
set core_ux [expr {$core_lx + [um $core_width]}]
set core_uy [expr {$core_ly + [um $core_height]}]
$block setCoreArea [odb::new_Rect $core_lx $core_ly $core_ux $core_uy]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set site_count [expr {($core_ux - $core_lx) / $site_dbu}]
set row_count [expr {($core_uy - $core_ly) / $row_dbu}]
for {set row 0} {$row < $row_count} {incr row} {
  odb::dbRow_create $block ROW_$row $site $core_lx [expr {$core_ly + $row * $row_dbu}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count $site_dbu
}

summary floorplan [format "Die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
summary floorplan [format "Cells %.0f um2 (flops as scan flops), macros %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]

# Routing tracks
# We use one grid on Metal1 to Metal5 that lines up with the cell pins, 0.48 um
# across and 0.42 um up, which the router handles much faster than the kit's
# per-layer pitches. The offsets put the tracks on the core origin.
set x_offset [expr {fmod($margin, 0.48)}]
set y_offset [expr {fmod($margin, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset $x_offset -y_offset $y_offset
}
make_tracks TopMetal1
set_parasitics

# Macro search
set buffer_macros [dict create]
set code_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BUFFER_MACRO)} {
    if {![regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
      fail "buffer macro [$inst getName] has no channel number in its name"
    }
    if {[dict exists $buffer_macros $channel]} {
      fail "two buffer macros for channel $channel"
    }
    dict set buffer_macros $channel $inst
  } elseif {$master eq $::env(CODE_MACRO)} {
    lappend code_macros $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "[$inst getName] is a $master, which the floorplan has no place for"
  }
}
if {[lsort -integer [dict keys $buffer_macros]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected buffer macros for channels 0 to 7, found [lsort -integer [dict keys $buffer_macros]]"
}
if {[llength $code_macros] != 1} {
  fail "expected one code memory, found [llength $code_macros]"
}

# Buffer macro rows
# The macro pins lie along the bottom edge of the abstract. R0 in the north row
# and MX in the south row turn them toward the band between the rows.
set buffer_master [$db findMaster $::env(BUFFER_MACRO)]
set macro_width [$buffer_master getWidth]
set macro_height [$buffer_master getHeight]
set gap [um $::env(MACRO_GAP)]
set notch [um $::env(NOTCH_WIDTH)]
set row_width [expr {4 * $macro_width + 2 * $gap + $notch}]
if {$row_width > $core_ux - $core_lx} {
  fail [format "the macro rows (%.2f um) are wider than the core (%.2f um)" [to_um $row_width] $core_width]
}
set row_x [expr {$core_lx + (($core_ux - $core_lx - $row_width) / 2 / $site_dbu) * $site_dbu}]
set column_x [list \
  $row_x \
  [expr {$row_x + $macro_width + $gap}] \
  [expr {$row_x + 2 * $macro_width + $gap + $notch}] \
  [expr {$row_x + 3 * $macro_width + 2 * $gap + $notch}]]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly

foreach channel {0 1 2 3 4 5 6 7} {
  set inst [dict get $buffer_macros $channel]
  set x [lindex $column_x [expr {$channel % 4}]]
  if {$channel < 4} {
    $inst setOrient R0
    $inst setLocation $x $north_y
  } else {
    $inst setOrient MX
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
}

# Keep-out over the gaps and in front of the pins
set strip [um $::env(PIN_STRIP)]
foreach {left right} {0 1 2 3} {
  set gap_lx [expr {[lindex $column_x $left] + $macro_width}]
  set gap_ux [lindex $column_x $right]
  odb::dbBlockage_create $block $gap_lx $north_y $gap_ux $core_uy
  odb::dbBlockage_create $block $gap_lx $south_y $gap_ux [expr {$south_y + $macro_height}]
}
# The north notch is the only way from the north pins into the band, so the
# global placer is kept out of it (a soft keep-out: the tree's roots and the
# repair buffers may still be legalized there). With the notch filled to the
# pins, global routing of one netlist left 627 overflows after three rounds in
# and over the macros beside it, from 114 nets crossing it against 52.
if {$::env(NOTCH_KEEPOUT)} {
  set notch_blockage [odb::dbBlockage_create $block [expr {[lindex $column_x 1] + $macro_width}] $north_y \
    [lindex $column_x 2] $core_uy]
  $notch_blockage setSoft
}
foreach x $column_x {
  odb::dbBlockage_create $block $x [expr {$north_y - $strip}] [expr {$x + $macro_width}] $north_y
  odb::dbBlockage_create $block $x [expr {$south_y + $macro_height}] [expr {$x + $macro_width}] \
    [expr {$south_y + $macro_height + $strip}]
}

# Code memory
# It sits west of the centre, just below the middle of the band, with MX
# turning its pin edge up toward the centre. We keep it upright, because turned
# by 90 degrees its Metal4 supply pins would run parallel to the Metal5 straps
# and the power grid could not reach them.
set code [lindex $code_macros 0]
set code_master [$code getMaster]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]
set code_x [expr {$centre_x - [um $::env(CODE_MACRO_OFFSET)] - [$code_master getWidth]}]
set code_x [expr {$core_lx + (($code_x - $core_lx) / $site_dbu) * $site_dbu}]
set code_y [expr {$centre_y - [um $::env(CODE_MACRO_OFFSET)] - [$code_master getHeight]}]
set code_y [expr {$core_ly + (($code_y - $core_ly) / $row_dbu) * $row_dbu}]
$code setOrient MX
$code setLocation $code_x $code_y
$code setPlacementStatus FIRM
set halo [um $::env(CODE_MACRO_HALO)]
set box [$code getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

# Macro legality
set grid [um 0.005]
set macros [concat [dict values $buffer_macros] $code]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Rows
cut_rows -halo_width_x $::env(ROW_HALO) -halo_width_y $::env(ROW_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# Pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_property $port name]
  }
  return $names
}
set north_pins [port_names {n_* clk_core rst_core_n clk_reg rst_reg_n}]
set west_pins [port_names {w_*}]
set scan_pins [port_names {scan_* test_mode}]
set east_pins [port_names {e_*}]
set pin_pitch $::env(PIN_PITCH)

set notch_lx [to_um [expr {[lindex $column_x 1] + $macro_width}]]
set notch_ux [to_um [lindex $column_x 2]]
set north_region [format "top:%.2f-%.2f" [expr {$notch_lx + $::env(ROW_HALO)}] [expr {$notch_ux - $::env(ROW_HALO)}]]
set middle [expr {$die_height / 2.0}]
set west_length [expr {[llength $west_pins] * $pin_pitch}]
set west_bottom [expr {$middle - $west_length / 2.0}]
set scan_top [expr {$west_bottom - $pin_pitch * 4}]
set scan_bottom [expr {$scan_top - [llength $scan_pins] * $pin_pitch}]
set east_length [expr {[llength $east_pins] * $pin_pitch}]

set_io_pin_constraint -pin_names $north_pins -region $north_region
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.2f-%.2f" $west_bottom [expr {$west_bottom + $west_length}]]
set_io_pin_constraint -pin_names $scan_pins -region [format "left:%.2f-%.2f" $scan_bottom $scan_top]
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.2f-%.2f" [expr {$middle - $east_length / 2.0}] [expr {$middle + $east_length / 2.0}]]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Constraints, checked before the scan inputs exist
check_constraints

# Scan replacement
# Every flop becomes its scan twin here, before the power grid exists, since
# OpenROAD's own scan replacement fails on this kit once the grid is built. The
# scan enable is connected now and the chains are stitched after global
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
}
summary floorplan "Scan replacement: [llength $flops] flops"

source $::env(FLOW_DIR)/spares.tcl
summary floorplan [area_line]
write_db $build/2_floorplan.odb
