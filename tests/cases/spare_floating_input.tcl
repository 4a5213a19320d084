# The B input of one spare NAND gate left open, so that the check must report: spare inputs
read_db $::env(BUILD)/4_place.odb
set inst [[ord::get_db_block] findInst spare_05_nand_a]
[$inst findITerm B] disconnect
write_db $::env(BAD_DB)
