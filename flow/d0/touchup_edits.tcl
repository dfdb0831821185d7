# D0 TOUCH-UP EDITS
# Sourced by flow/b0/eco.tcl in the touch-up (flow/d0.mk) once it has taken the state of every cell and net, so
# that the new cells count as changes and their nets are routed again.
#
# The trim's routing can lengthen a net after the trim has judged it: on the first D0 bank a net of 27 lookup
# loads from a BUFx10 read 144.4 ps at its far loads on the trim's extraction while its driver's pin read 52.1 ps
# (run 060). The trim's own edit (flow/c0/eco_edits.tcl) puts a buffer in series ahead of such loads, and in the
# touch-up of run 061 that cost the lookup's tag compare a stage: the setup repair took one such buffer out again
# and the other left setup at -7.6 ps in sign-off. Here the far loads get a second driver instead, in parallel:
# a copy of a buffer or inverter driver, fed from the driver's own input, where that input reads under half the
# slew target, since the copy lengthens the input's wire. In run 061 a copy on an input that read 88.6 ps took it
# to 121.2 ps. Other drivers get the trim's series buffer. Either way the new output net is held, so that repair
# can't merge it back into its old net.
#
# A net counts where its far loads read over the limit itself (B0_SLEW_LIMIT_PS) and the wire adds more than
# ECO_WIRE_SLEW_PS (20 ps) to its driver's slew. The touch-up routes only the nets that it edits, so a net that it
# leaves keeps the extraction that it reads here, which sign-off reads too (144.39 ps here, 144.4 ps there); nets
# between the target and the limit are left to eco.tcl's driver sizing. The new cell stands halfway between the
# driver and the centre of those loads. Clock nets, partition pins and ports are left as they are.
set touchup_block [ord::get_db_block]
set touchup_limit $::env(B0_SLEW_LIMIT_PS)
set touchup_copy_input_slew [expr {0.5 * $::env(B0_SLEW_LIMIT_PS) * (1.0 - $::env(B0_SLEW_MARGIN) / 100.0)}]
set touchup_wire_slew [expr {[info exists ::env(ECO_WIRE_SLEW_PS)] ? $::env(ECO_WIRE_SLEW_PS) : 20.0}]
set touchup_series_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set touchup_count 0

set touchup_pins [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set touchup_pins [sta::sta_to_db_pin $pin] $pin
}

proc touchup_slew {iterm} {
  if {![dict exists $::touchup_pins $iterm]} { return 0.0 }
  set slew [get_property [dict get $::touchup_pins $iterm] slew_max]
  return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}

# A single-input buffer or inverter, which a copy can stand beside: its input pin, else "".
proc touchup_copy_input {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} { return "" }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# A new cell of master, its input on input_net, driving loads on a new held net, at (x, y) in database units.
proc touchup_insert {master input_net loads x y} {
  set block [ord::get_db_block]
  set name "d0_touchup_$::touchup_count"
  incr ::touchup_count
  if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    error "touch-up: $name is already in the database"
  }
  set cell [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $new_net }
  }
  $new_net setDoNotTouch 1
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set touchup_edits {}
foreach net [$touchup_block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set driver_slew [touchup_slew $driver]
  set far {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [touchup_slew $iterm]
    if {$slew > $touchup_limit && $slew - $driver_slew > $touchup_wire_slew} {
      lappend far $iterm
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {[llength $far]} {
    lappend touchup_edits [list $net $driver $driver_slew $far $worst]
  }
}

foreach edit $touchup_edits {
  lassign $edit net driver driver_slew far worst
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - ix iy
    incr x $ix
    incr y $iy
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set x [expr {($x / [llength $far] + $driver_x) / 2}]
  set y [expr {($y / [llength $far] + $driver_y) / 2}]
  set driver_inst [$driver getInst]
  set copy_input [touchup_copy_input $driver_inst]
  if {$copy_input ne "" && [$copy_input getNet] ne "NULL" && [touchup_slew $copy_input] < $touchup_copy_input_slew} {
    set cell [touchup_insert [$driver_inst getMaster] [$copy_input getNet] $far $x $y]
    set how "copy of [$driver_inst getName] ([[$driver_inst getMaster] getName])"
  } else {
    set cell [touchup_insert $touchup_series_master $net $far $x $y]
    set how "buffer in series"
  }
  puts [format "d0 touch-up: net %s driven at %.1f ps reaches %d loads at up to %.1f ps, new %s %s" \
    [$net getName] $driver_slew [llength $far] $worst $how [$cell getName]]
}
puts "d0 touch-up: $touchup_count cells added"
if {$touchup_count} {
  global_connect
  parasitics before
}
