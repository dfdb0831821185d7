read_db $::env(ODB)

# Taps, fillers and decaps have no signal pin, so they have neither a model nor a function.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal && [$master getName] ni $physical} { lappend physical [$master getName] }
}
puts "netlist: leaving out $physical"
write_verilog -remove_cells $physical $::env(NETLIST)
