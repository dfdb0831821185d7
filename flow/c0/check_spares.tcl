# Spare cells of a database against the committed list. One line a check, and exit status 1 on any failure or
# when the check can't be made. Usage: openroad -exit -no_init check_spares.tcl with ODB and LIST set.
set share_range {0.8 1.2}
set generator flow/c0/spare_list.tcl

# The kit has no multiplexer cell. AO22 with an inverter on its select is the 2:1 select of the spare clusters.
set functions {
  {^INV}       inverter
  {^BUF}       buffer
  {^NAND}      nand
  {^NOR}       nor
  {^AOI}       aoi
  {^OAI}       oai
  {^XN?OR}     xor
  {^AO22x}     mux
  {^SDF}       scan_flop
}

set failures 0
proc report {status item detail} {
  puts "SPARES $status $item $detail"
  if {$status eq "FAIL"} { incr ::failures }
}

proc cannot_run {reason} {
  puts "SPARES FAIL cannot run: $reason"
  exit 1
}

# Up to three examples and the count of a list of findings.
proc examples {findings} {
  set shown [join [lrange $findings 0 2] {; }]
  if {[llength $findings] > 3} { append shown "; and [expr {[llength $findings] - 3}] more" }
  return $shown
}

source [file join [file dirname [info script]] spare_kind.tcl]

# INPUTS
foreach variable {ODB LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { cannot_run "$variable is not set" }
  if {![file readable $::env($variable)]} { cannot_run "$::env($variable) not found" }
}
if {[catch {read_db $::env(ODB)} message]} { cannot_run "$::env(ODB) can't be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "$::env(ODB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(LIST)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {![string match "# Written by $generator *" [lindex $lines 0]]} {
  cannot_run "$::env(LIST) does not begin with the line of $generator"
}
# A spare in use has two more fields, used and the net that its output drives (- for none). Fields are split on
# white space, not as a Tcl list, because net names can hold brackets and backslashes.
set listed [dict create]
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] ni {5 7} || ![regexp {^spare_[0-9]+_} [lindex $fields 0]]
      || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]
      || ([llength $fields] == 7 && [lindex $fields 5] ne "used")} {
    cannot_run "line $number of $::env(LIST) is not a spare's instance, master, x, y and orientation: $line"
  }
  lassign $fields name master x y orient used driven
  if {[dict exists $listed $name]} { cannot_run "$name is listed twice" }
  if {$used ne "" && [string match TIE* $master]} { cannot_run "$name is a tie cell listed as used" }
  dict set listed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient \
    [expr {$used ne ""}] $driven]
}
if {![dict size $listed]} { cannot_run "$::env(LIST) lists no spare" }

# LISTED SPARES
set missing {}
set moved {}
set loose {}
set inputs_open {}
set outputs_used {}
set unlisted_use {}
set listed_idle {}
set other_net {}
set used_cells 0
set spare_cells 0
set fixed 0
set untouchable 0
set spare_area 0.0
set found_functions [dict create]
dict for {name entry} $listed {
  lassign $entry master x y orient listed_used listed_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    lappend missing "$name is $actual, listed as $master"
    continue
  }
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient} {
    lappend moved [format "%s at (%.3f, %.3f) %s, listed at (%.3f, %.3f) %s" $name \
      [expr {$actual_x / double($dbu)}] [expr {$actual_y / double($dbu)}] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  }
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED COVER}} { incr fixed }
  if {[$inst isDoNotTouch]} { incr untouchable }
  if {$status in {NONE UNPLACED} || ($status ni {FIRM LOCKED COVER} && ![$inst isDoNotTouch])} {
    lappend loose "$name is $status[expr {[$inst isDoNotTouch] ? "" : " without dont_touch"}]"
  }

  # An unused spare has each input on a net that only a tie cell of the same cluster drives, and its outputs free.
  # A used spare may have inputs anywhere but open.
  regexp {^(spare_[0-9]+)_} $name -> cluster
  set tie [string match TIE* $master]
  set uses {}
  set driven -
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend inputs_open "$pin is open"
        continue
      }
      if {![cluster_tie $net $cluster]} {
        lappend uses "$pin is on [$net getName]"
        if {!$listed_used} {
          lappend inputs_open "$pin is on [$net getName], which no tie cell of $cluster alone drives"
        }
      }
    } elseif {!$tie && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend uses "$pin drives [$net getName]"
      set driven [$net getName]
      if {!$listed_used} { lappend outputs_used "$pin drives [$net getName]" }
    }
  }

  if {$tie} continue
  if {$listed_used && ![llength $uses]} {
    lappend listed_idle "$name has its inputs tied and its output free"
  } elseif {$listed_used && $driven ne $listed_net} {
    lappend other_net "$name drives $driven, listed as driving $listed_net"
  } elseif {!$listed_used && [llength $uses]} {
    lappend unlisted_use [join $uses {, }]
  }
  if {$listed_used} { incr used_cells }
  incr spare_cells
  set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * \
    [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  foreach {pattern function} $functions {
    if {[regexp $pattern $master]} { dict incr found_functions $function }
  }
}

# UNLISTED SPARES AND STANDARD CELLS
set unlisted {}
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    if {![dict exists $listed [$inst getName]]} { lappend unlisted [$inst getName] }
    continue
  }
  incr standard
}

# REPORT
set source "[dict size $listed] listed in [file tail $::env(LIST)], [$block getName] [file tail $::env(ODB)]"
if {[llength $missing] || [llength $unlisted]} {
  report FAIL missing "[llength $missing] listed spares absent or on another master, [llength $unlisted] unlisted:\
    [examples [concat $missing $unlisted]]"
} else {
  report PASS missing "every listed spare is in the database on its master, and none is unlisted ($source)"
}
if {[llength $moved] || [llength $loose]} {
  report FAIL place "[llength $moved] moved, [llength $loose] neither fixed nor dont_touch:\
    [examples [concat $moved $loose]]"
} else {
  report PASS place "every spare is where the list places it, and fixed or dont_touch\
    ($fixed fixed, $untouchable dont_touch)"
}
set unused [expr {$used_cells ? "unused " : ""}]
if {[llength $inputs_open]} {
  report FAIL inputs "[llength $inputs_open] spare inputs are not tied in their cluster: [examples $inputs_open]"
} else {
  report PASS inputs "every ${unused}spare input, clock pins included, is on a tie net of its own cluster[expr \
    {$used_cells ? ", and no input of a used spare is open" : ""}]"
}
if {[llength $outputs_used]} {
  report FAIL outputs "[llength $outputs_used] spare outputs are connected: [examples $outputs_used]"
} else {
  report PASS outputs "every ${unused}spare output is unconnected"
}

# USE
if {[llength $unlisted_use]} {
  report FAIL use "[llength $unlisted_use] spares used in the database are listed as unused: [examples $unlisted_use]"
}
if {[llength $listed_idle]} {
  report FAIL use "[llength $listed_idle] spares listed as used are unused in the database: [examples $listed_idle]"
}
if {[llength $other_net]} {
  report FAIL use "[llength $other_net] used spares drive another net than listed: [examples $other_net]"
}
if {![llength [concat $unlisted_use $listed_idle $other_net]]} {
  set left [expr {$spare_cells - $used_cells}]
  report PASS use [expr {$used_cells ? "$used_cells spares used, each driving the net that the list names, and $left left" \
    : "no spare is used, and $left are left"}]
}

# The share and the mix are those of the placement, which a metal change can't alter, so used spares stay in them.
lassign $share_range low high
if {$standard == 0} {
  report FAIL count "$spare_cells spare cells, and the database holds no other standard cell"
} else {
  set share [expr {100.0 * $spare_cells / $standard}]
  report [expr {$share >= $low && $share <= $high ? "PASS" : "FAIL"}] count [format \
    "%d spare cells (ties left out) are %.2f%% of the %d other standard cells, against %g to %g%%; %.1f um2" \
    $spare_cells $share $standard $low $high $spare_area]
}

set absent {}
foreach {pattern function} $functions {
  if {![dict exists $found_functions $function]} { lappend absent $function }
}
set mix [join [lmap {pattern function} $functions {
  expr {[dict exists $found_functions $function] ? "$function [dict get $found_functions $function]" : "$function 0"}
}] {, }]
report [expr {[llength $absent] ? "FAIL" : "PASS"}] mix \
  "[expr {[llength $absent] ? "no [join $absent {, }]; " : ""}]$mix"

if {$failures} {
  puts "SPARES $failures checks failed"
  exit 1
}
puts "SPARES no failure"
