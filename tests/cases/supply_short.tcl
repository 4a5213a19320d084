# A VSS Metal5 strap piece laid over a VDD rail's via stack, as run 7 had, so that the check must report: no VDD to VSS short
read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The first VDD via that reaches Metal5 gives the place.
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [info exists target] == 0} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "Metal5"} {
        set target [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign $target x0 y0 x1 y1
set vss [$block findNet VSS]
set swire [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$x0 - 2000}] $y0 [expr {$x1 + 2000}] [expr {$y0 + 2000}] STRIPE
write_db $::env(BAD_DB)
