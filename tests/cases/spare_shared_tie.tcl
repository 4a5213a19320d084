# One input of a spare NAND gate moved to a tie cell of the next cluster, so that the check must report: spare ties
read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set iterm [[$block findInst spare_05_nand_a] findITerm B]
$iterm disconnect
$iterm connect [[[$block findInst spare_06_low1] findITerm L_LO] getNet]
write_db $::env(BAD_DB)
