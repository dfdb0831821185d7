# Copies of a database with spares for the spare check to fail on. By default: of the listed spares, the first has
# an input cut from its tie, the second is moved by ten sites, the third is removed and the fourth drives a new
# inverter. With THIN set, every cluster but the first is removed, and the XOR gates of the first, so that the count
# and the mix fall short. Usage: openroad -exit -no_init spares_bad_input.tcl with ODB, LIST and OUT set.
read_db $::env(ODB)
set block [ord::get_db_block]

set handle [open $::env(LIST)]
set names {}
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  if {![string match TIE* [lindex $line 1]]} { lappend names [lindex $line 0] }
}
close $handle
if {[llength $names] < 4} { error "the list holds [llength $names] spares, fewer than four" }

# A spare's nets are dont_touch, so they are released while it is destroyed.
proc remove_spare {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets { $net setDoNotTouch 1 }
}

if {[info exists ::env(THIN)] && $::env(THIN) ne ""} {
  regexp {^(spare_[0-9]+)_} [lindex $names 0] -> kept
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![string match ${kept}_* $name] || [string match XOR* [[$inst getMaster] getName]]} {
      remove_spare $inst
      incr removed
    }
  }
  puts "bad input: $removed spare cells removed, $kept kept without its XOR gates"
  write_db $::env(OUT)
  exit 0
}

lassign $names opened moved removed used

set inst [$block findInst $opened]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set net [$iterm getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
  puts "bad input: $opened/[[$iterm getMTerm] getName] cut from [$net getName]"
  break
}
$inst setDoNotTouch 1

set inst [$block findInst $moved]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus $status
$inst setDoNotTouch 1
puts "bad input: $moved moved by ten sites"

remove_spare [$block findInst $removed]
puts "bad input: $removed removed"

set inst [$block findInst $used]
set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] bad_input_load]
set net [odb::dbNet_create $block bad_input_net]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
}
$inst setDoNotTouch 1
[$load findITerm A] connect $net
puts "bad input: $used drives bad_input_load"

write_db $::env(OUT)
