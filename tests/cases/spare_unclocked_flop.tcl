# The clock pin of one spare flop left open, so that the check must report: spare flops
read_db $::env(BUILD)/4_place.odb
[[[ord::get_db_block] findInst spare_12_flop] findITerm CLK] disconnect
write_db $::env(BAD_DB)
