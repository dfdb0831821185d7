# Copies of a database with spares for the spare check to fail on. By default: of the spares listed as unused, the
# first has an input cut from its tie, the second is moved by ten sites, the third is removed and the fourth drives
# a new inverter. With THIN set, every cluster but the first is removed, and the XOR gates of the first, so that the
# count and the mix fall short. With USE set, a copy of the list goes to OUT_LIST beside the database, and of the
# spares listed as unused the first has an input moved off its tie and stays listed as unused, the second stays
# unused and is listed as used, the third drives a new inverter and is listed as driving another net, and the fourth
# drives a new inverter and is listed as it is, which the check must accept. Usage: openroad -exit -no_init
# spares_bad_input.tcl with ODB, LIST and OUT set.
read_db $::env(ODB)
set block [ord::get_db_block]

set handle [open $::env(LIST)]
set lines [split [string trim [read $handle]] \n]
close $handle
set names {}
foreach line [lrange $lines 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  if {![string match TIE* [lindex $fields 1]] && [llength $fields] == 5} { lappend names [lindex $fields 0] }
}
if {[llength $names] < 4} { error "the list holds [llength $names] unused spares, fewer than four" }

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

# A new inverter on a spare's output, through a new net.
proc add_load {name net_name load_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] $load_name]
  set net [odb::dbNet_create $block $net_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
  }
  $inst setDoNotTouch 1
  [$load findITerm A] connect $net
}

if {[info exists ::env(USE)] && $::env(USE) ne ""} {
  lassign $names taken idle rewired kept

  set inst [$block findInst $taken]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set input $iterm
      break
    }
  }
  set tie [$input getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $input connect [odb::dbNet_create $block bad_input_taken]
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  puts "bad input: $taken/[[$input getMTerm] getName] moved from [$tie getName] to bad_input_taken, listed as unused"

  puts "bad input: $idle left unused, listed as used"
  add_load $rewired bad_input_rewired bad_input_rewired_load
  puts "bad input: $rewired drives bad_input_rewired, listed as driving bad_input_elsewhere"
  add_load $kept bad_input_kept bad_input_kept_load
  puts "bad input: $kept drives bad_input_kept, listed so"

  set marks [dict create $idle " used -" $rewired " used bad_input_elsewhere" $kept " used bad_input_kept"]
  set handle [open $::env(OUT_LIST) w]
  foreach line $lines {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    puts $handle $line[expr {[dict exists $marks $name] ? [dict get $marks $name] : ""}]
  }
  close $handle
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

add_load $used bad_input_net bad_input_load
puts "bad input: $used drives bad_input_load"

write_db $::env(OUT)
