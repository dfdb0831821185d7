read_db $::env(ODB)
set block [ord::get_db_block]

# CHAINS OF THE GOOD NETLIST
set chains {}
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    dict set chains $index {}
  } else {
    dict lappend chains $index [string trim $line]
  }
}
close $file

# The database keeps the brackets of a netlist name escaped.
proc flop {chains index position} {
  set name [string map {[ \\[ ] \\]} [lindex [dict get $chains $index] $position]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no flop $position on chain $index" }
  return $inst
}

proc swap_scan_inputs {a b} {
  set pin_a [$a findITerm SI]
  set pin_b [$b findITerm SI]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  puts "bad input: SI of [$a getName] and [$b getName] swapped"
}

# BREAKS
# One SI is left floating, two chains are crossed, and two flops of one chain are swapped. The last closes
# a loop that no scan input reaches, while the rest of that chain still shifts correctly.
set cut [flop $chains 1 100]
[$cut findITerm SI] disconnect
puts "bad input: SI of [$cut getName] cut"

swap_scan_inputs [flop $chains 3 200] [flop $chains 5 300]
swap_scan_inputs [flop $chains 6 100] [flop $chains 6 300]

write_db $::env(OUT)
