# Standard cells of a database by where they came from, told apart by the names that each step gives its cells.
# Usage: openroad -exit report_origin.tcl with CENSUS_ODB set.
if {![info exists ::env(CENSUS_ODB)] || ![file readable $::env(CENSUS_ODB)]} {
  puts "origin FAIL no readable CENSUS_ODB"
  exit 1
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# The cells of spare clusters (ties, spares unused, spares in use) are each a group of their own.
source [file join [file dirname [info script]] c0/spare_kind.tcl]

set groups {logic scan_flop clock_tree repair_buffer hold_buffer tie standard tap}
set counts [dict create]
foreach group $groups { dict set counts $group 0 }
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $master]} continue
  if {[string match TAPCELL* $master]} { dict incr counts tap; continue }
  dict incr counts standard
  set spare [spare_kind $inst]
  if {$spare ne ""} {
    set group $spare
  } elseif {[string match TIE* $master]} {
    set group tie
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer)} $name]} {
    set group clock_tree
  } elseif {[regexp {^(hold|eco_partition_hold_|eco_port_hold_|c0_port_pin_hold_)\d} $name]} {
    set group hold_buffer
  } elseif {[regexp {^(place|rebuffer|split|wire|input|output|max_length|eco_port_repeater_)\d} $name]} {
    set group repair_buffer
  } elseif {[regexp {^clone\d} $name]} {
    # A gate that timing repair copied to split its loads is logic like its original.
    set group logic
  } elseif {[string match SDF* $master]} {
    set group scan_flop
  } elseif {[regexp {^[A-Za-z]+\d+$} $name]} {
    # A flat name with a number is a tool's own cell that none of the patterns above knows.
    lappend unknown $name
    set group logic
  } else {
    set group logic
  }
  dict incr counts $group
}
# The spare groups are printed only where the database holds spares.
foreach group [dict keys $counts] { puts [format "origin %-14s %7d" $group [dict get $counts $group]] }
if {[llength $unknown]} {
  puts "origin FAIL [llength $unknown] cells with a tool's name of no known step, first [lrange $unknown 0 4]"
  exit 1
}
