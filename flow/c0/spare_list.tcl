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

source [file join [file dirname [info script]] spare_kind.tcl]

# SPARES
# A spare is used once its output drives a cell or a port, or one of its inputs has left its cluster's tie nets.
# Used spares get two more columns, used and the net that the output drives (- when it drives none). Tie cells
# are listed as they are.
set lines {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_} $name -> cluster]} continue
  lassign [$inst getLocation] x y
  set line [format "%-18s %-20s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]

  set driven -
  set taken 0
  if {![string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        if {![cluster_tie $net $cluster]} { set taken 1 }
      } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set driven [$net getName]
        set taken 1
      }
    }
  }
  if {$taken} {
    append line " used $driven"
    incr used
  }
  lappend lines $line
}
if {![llength $lines]} {
  puts "spare list: FAIL [$block getName] holds no spare cell"
  exit 1
}

set handle [open $::env(OUT) w]
puts $handle "# Written by flow/c0/spare_list.tcl from [$block getName] [file tail $::env(ODB)]. Instance, master,\
lower-left corner x and y in um, orientation[expr {$used ? ", then for a spare in use the word used and the net that it drives" : ""}]."
puts $handle [join [lsort $lines] \n]
close $handle
puts "spare list: [llength $lines] cells of [$block getName] written to $::env(OUT), $used of them used"
