# The register reset's mux no longer reads rst_reg_n, so that the report must fail
read_db $::env(BUILD)/4_place.odb
set block [ord::get_db_block]
set nets [list [[$block findBTerm rst_reg_n] getNet]]
set cut 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    } elseif {$master eq "sg13g2_mux2_1"} {
      $iterm disconnect
      incr cut
    }
  }
}
if {$cut != 1} {
  puts "found $cut muxes on rst_reg_n"
  exit 1
}
write_db $::env(BAD_DB)
