# Spare flops whose reset pins are held on tie cells, 100 on one tiehi and 20 on
# their own, which the report must not count as reset sources
read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie [[ord::get_db] findMaster sg13g2_tiehi]

set shared_net [odb::dbNet_create $block spare_reset_shared]
[[odb::dbInst_create $block $tie spare_tiehi_shared] findITerm L_HI] connect $shared_net
for {set index 0} {$index < 120} {incr index} {
  set spare [odb::dbInst_create $block $flop spare_flop_$index]
  if {$index < 100} {
    [$spare findITerm RESET_B] connect $shared_net
  } else {
    set net [odb::dbNet_create $block spare_reset_$index]
    [[odb::dbInst_create $block $tie spare_tiehi_$index] findITerm L_HI] connect $net
    [$spare findITerm RESET_B] connect $net
  }
}
write_db $::env(BAD_DB)
