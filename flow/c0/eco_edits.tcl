# C0 edits ahead of the trim ECO's repairs, sourced by flow/b0/eco.tcl once it has taken the state of every cell
# and net, so that their cells count as changes and their nets are routed again. The A0 ECO stage routes every
# net afresh, and the new routes can detour: on the first C0 bank a 45 um net from an INVx8 went 24 um north and
# back, and read 148 ps at its far loads while its driver's pin read 60 ps. A larger driver can't mend such a net,
# so the far loads get a buffer of their own.
set block [ord::get_db_block]
set edit_signal_target [expr {$::env(B0_SLEW_LIMIT_PS) * (1.0 - $::env(B0_SLEW_MARGIN) / 100.0)}]
set edit_clock_target [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 70.0}]
set edit_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set edit_root_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set edit_count 0

set edit_pins [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set edit_pins [sta::sta_to_db_pin $pin] $pin
}

proc edit_slew {iterm} {
  if {![dict exists $::edit_pins $iterm]} { return 0.0 }
  set slew [get_property [dict get $::edit_pins $iterm] slew_max]
  return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}

proc edit_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# New buffer driving the given loads from the net that fed them, at (x, y) in database units. A new clock net is
# held like the rest of the tree, but not its buffer, whose supply pins global_connect must still reach.
proc edit_insert {net loads master x y} {
  set block [ord::get_db_block]
  set name "c0_eco_$::edit_count"
  incr ::edit_count
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType [$net getSigType]
  # The trim holds the clock tree as dont_touch, which bars reconnection: lifted here for the edit alone.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new_net
    $inst setDoNotTouch $inst_held
  }
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $held
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getSigType] eq "CLOCK"} {
    $new_net setDoNotTouch 1
  }
  return $buffer
}

# CLOCK GATES
# The ECO holds every cell that drives a clock net, the gates too, and the resizer then stops with RSZ-3006 where
# it would buffer a gate's enable (a lookup entry's gate in the bank). Every ICG master is dont_use, so with the
# hold taken off a gate only its enable net can change.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# CLOCK PORTS
# A clock port that reaches its first buffers over a long wire gets a buffer at its pin.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    set worst 0.0
    foreach iterm $loads { set worst [expr {max($worst, [edit_slew $iterm])}] }
    if {$worst <= $edit_signal_target} continue
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer [edit_insert $net $loads $edit_root_buffer $x $y]
    puts [format "c0 eco: clock port %s reaches its loads at %.1f ps, new root buffer %s" [$bterm getName] $worst \
      [$buffer getName]]
  }
}

# LONG WIRES
# A net whose far loads read over the target, where the wire adds more than ECO_WIRE_SLEW_PS (20 ps) to its
# driver's slew: those loads move to a new buffer halfway between the driver and their centre. Other misses are
# left to the driver sizing that follows. On a clock net only register clock pins count, at the clock target that
# sign-off's 60 ps at TT sets: a buffer ahead of a whole branch delayed 26 of the expander's registers by 35 ps.
# Their buffer is the tree's BUFx12 at the centre of the far pins, since the wire among them is what slows them:
# at the C0 top a BUFx4 halfway along a leaf drove seven registers spread over 41 um, and one read 65.2 ps at TT.
# Ports and partition pins stay on the old net.
set edit_wire_slew [expr {[info exists ::env(ECO_WIRE_SLEW_PS)] ? $::env(ECO_WIRE_SLEW_PS) : 20.0}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set target [expr {[$net getSigType] eq "CLOCK" ? $edit_clock_target : $edit_signal_target}]
  set driver_slew [edit_slew $driver]
  set far {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[$net getSigType] eq "CLOCK" && ![regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
    set slew [edit_slew $iterm]
    if {$slew > $target && $slew - $driver_slew > $edit_wire_slew} {
      lappend far $iterm
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {![llength $far]} continue
  lassign [edit_location $far] x y
  if {[$net getSigType] eq "CLOCK"} {
    set buffer [edit_insert $net $far $edit_root_buffer $x $y]
  } else {
    lassign [$driver getAvgXY] - driver_x driver_y
    set buffer [edit_insert $net $far $edit_buffer [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
  }
  puts [format "c0 eco: net %s driven at %.1f ps reaches %d loads at up to %.1f ps, new buffer %s" [$net getName] \
    $driver_slew [llength $far] $worst [$buffer getName]]
}
puts "c0 eco: $edit_count buffers added"
if {$edit_count} {
  parasitics before
}
