# Spare cells of a database, one a line, for the committed list. Usage: openroad -exit -no_init spare_list.tcl
# with ODB and OUT set.
foreach variable {ODB OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "spare list: FAIL $variable is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "spare list: FAIL $::env(ODB) not found"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_[0-9]+_} $name]} continue
  lassign [$inst getLocation] x y
  lappend lines [format "%-18s %-20s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
if {![llength $lines]} {
  puts "spare list: FAIL [$block getName] holds no spare cell"
  exit 1
}

set handle [open $::env(OUT) w]
puts $handle "# Written by flow/c0/spare_list.tcl from [$block getName] [file tail $::env(ODB)]. Instance, master,\
lower-left corner x and y in um, orientation."
puts $handle [join [lsort $lines] \n]
close $handle
puts "spare list: [llength $lines] cells of [$block getName] written to $::env(OUT)"
