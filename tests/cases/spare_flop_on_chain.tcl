# One spare flop stitched into chain 3 after its tenth flop, so that the check must report: spare flops
read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set fh [open $::env(BUILD)/scan_chains.txt]
foreach line [split [read $fh] \n] {
  if {[lindex $line 0] eq "3" && [lindex $line 1] eq "10"} {
    set name [lindex $line 2]
  }
}
close $fh
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $name} {
    set next $inst
  }
}
set spare [$block findInst spare_10_flop]
set chain_net [[$next findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
set spare_out [odb::dbNet_create $block spare_10_flop_scan]
[$spare findITerm Q] connect $spare_out
[$next findITerm SCD] connect $spare_out
write_db $::env(BAD_DB)
