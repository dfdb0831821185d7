# Writes the signal pins of a level's database (ODB) to OUT: one line a pin shape with the port, its layer and box
# in database units, in the order of the database. C0 places its pins from the list of B0's final database.
if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} { error "pin list: set ODB and OUT" }
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [format "%-28s %-3s %8d %8d %8d %8d" [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shapes
    }
  }
  if {!$shapes} { error "pin list: [$bterm getName] has no shape in $::env(ODB)" }
}

set handle [open $::env(OUT) w]
puts $handle "# Written by flow/c0/pin_list.tcl from [$block getName] [file tail $::env(ODB)] of B0. Port, layer, box in\
  units of [$block getDbUnitsPerMicron] a micron."
puts $handle [join $lines \n]
close $handle
puts "pin list: [llength $lines] pin shapes of [$block getName] written to $::env(OUT)"
