# Compares a stepping's final database with the database it must match on what sign-off's [frozen] layers can't
# separate from signal wires: the place of every macro, every shape of every special net, and the supply pins.
# B0 is compared with its A0 start, and C0 with B0. One line an item; the exit status is 1 on any difference or
# when the comparison can't be made.
proc cannot_run {reason} {
  puts "FROZEN FAIL cannot run: $reason"
  exit 1
}

proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { cannot_run "$variable is not set" }
  set path $::env($variable)
  if {![file readable $path]} { cannot_run "$path not found" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { cannot_run "$path can't be read: $message" }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { cannot_run "$path holds no block" }
  return [$chip getBlock]
}

set a0 [open_block START_ODB]
set b0 [open_block END_ODB]
if {[$a0 getName] ne [$b0 getName]} { cannot_run "the databases hold [$a0 getName] and [$b0 getName]" }
set failures 0
set notes 0
proc report {status item detail} {
  puts "FROZEN $status $item $detail"
  if {$status eq "FAIL"} { incr ::failures }
  if {$status eq "NOTE"} { incr ::notes }
}

# MACROS
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
set a0_macros [macros $a0]
set b0_macros [macros $b0]
if {![dict size $a0_macros]} { cannot_run "the start database holds no macro" }
foreach name [lsort [dict keys [dict merge $a0_macros $b0_macros]]] {
  if {![dict exists $b0_macros $name]} {
    report FAIL "macro $name" "is gone"
  } elseif {![dict exists $a0_macros $name]} {
    report FAIL "macro $name" "is new: [dict get $b0_macros $name]"
  } elseif {[dict get $a0_macros $name] ne [dict get $b0_macros $name]} {
    report FAIL "macro $name" "was [dict get $a0_macros $name], is [dict get $b0_macros $name]"
  } else {
    report PASS "macro $name" [dict get $a0_macros $name]
  }
}

# SPECIAL NETS
# Every wire and via of the grid, with its layer, box and shape type.
proc grid_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend shapes "via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
  return [lsort $shapes]
}
proc special_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { dict set found [$net getName] $net }
  }
  return $found
}
# A level placed afresh (C0 against B0, with GRID=placed) keeps its straps and rails, but detailed placement
# removes the grid's via stacks and patches under its cells, so that a few of them stand elsewhere: those
# differences are listed, not failed. Macros and supply pins must match in either case.
set grid_status [expr {[info exists ::env(GRID)] && $::env(GRID) eq "placed" ? "NOTE" : "FAIL"}]
set a0_nets [special_nets $a0]
set b0_nets [special_nets $b0]
if {![dict size $a0_nets]} { cannot_run "the start database holds no special net" }
set units [$a0 getDbUnitsPerMicron]
foreach name [lsort [dict keys [dict merge $a0_nets $b0_nets]]] {
  if {![dict exists $b0_nets $name]} {
    report FAIL "special net $name" "is gone"
    continue
  }
  if {![dict exists $a0_nets $name]} {
    report FAIL "special net $name" "is new"
    continue
  }
  set was [grid_shapes [dict get $a0_nets $name]]
  set now [grid_shapes [dict get $b0_nets $name]]
  if {$was eq $now} {
    report PASS "special net $name" "[llength $was] shapes"
    continue
  }
  set was_set [dict create]
  foreach shape $was { dict set was_set $shape 1 }
  set now_set [dict create]
  foreach shape $now { dict set now_set $shape 1 }
  set gone [lmap shape $was { if {[dict exists $now_set $shape]} continue; set shape }]
  set new [lmap shape $now { if {[dict exists $was_set $shape]} continue; set shape }]
  set first [lindex [concat $gone $new] 0]
  report $grid_status "special net $name" "[llength $gone] of [llength $was] shapes gone, [llength $new] new; first $first (units $units a micron)"
}

# SUPPLY PINS
# Every shape of every supply pin, so that the level drops into its parent's grid in the place of the start.
proc supply_pins {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set found [$bterm getName] [lsort $shapes]
  }
  return $found
}
set a0_pins [supply_pins $a0]
set b0_pins [supply_pins $b0]
if {![dict size $a0_pins]} { cannot_run "the start database holds no supply pin" }
foreach name [lsort [dict keys [dict merge $a0_pins $b0_pins]]] {
  if {![dict exists $b0_pins $name]} {
    report FAIL "supply pin $name" "is gone"
  } elseif {![dict exists $a0_pins $name]} {
    report FAIL "supply pin $name" "is new"
  } elseif {[dict get $a0_pins $name] ne [dict get $b0_pins $name]} {
    report FAIL "supply pin $name" "has other shapes: [llength [dict get $a0_pins $name]] before, [llength [dict get $b0_pins $name]] now"
  } else {
    report PASS "supply pin $name" "[llength [dict get $a0_pins $name]] shapes"
  }
}

if {$failures} {
  puts "FROZEN: $failures differences"
  exit 1
}
if {$notes} {
  puts "FROZEN: macros and supply pins unchanged, $notes special nets placed differently"
} else {
  puts "FROZEN: macros, special nets and supply pins unchanged"
}
