# D0 TOUCH-UP EDITS OF THE TOP
# The partitions' edits first, then two of the top's own.
source $::env(FLOW_DIR)/d0/touchup_edits.tcl

# Clock leaves. The placer left the leaf driver of the top's reset synchronizers and statistics take registers
# 80 um east of eight of its nine sinks, and at its largest size it still gave them 63.8 ps at TT in sign-off
# (limit 60, run 063). The wire sets that slew, and a wire's slew hardly falls from SS to TT, so the ECO's SS limit
# of 70 ps, meant for a driver's own delay, lets it pass. Where the leaf driver is a BUFx16f, the largest size that
# the ECO raises to, and some but not all of its sinks read over 60 ps at the slowest corner, those sinks get a
# copy of the driver at their centre, fed from the driver's own input net. The copy is held like the rest of the
# tree, and the repair below meets any hold that its earlier edge costs.
set top_clock_limit 60.0
set top_clock_copies 0
set top_clock_cells {}
set top_clock_edits {}
foreach net [$touchup_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match BUFx16f_* [[[$driver getInst] getMaster] getName]]} continue
  set far {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    incr sinks
    set slew [touchup_slew $iterm]
    if {$slew > $top_clock_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] && [llength $far] < $sinks} {
    lappend top_clock_edits [list $net $driver $far]
  }
}
foreach edit $top_clock_edits {
  lassign $edit net driver far
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  set driver_inst [$driver getInst]
  set input_net [[touchup_copy_input $driver_inst] getNet]
  # The frozen tree's nets are held, so both nets are released for the edit and held again.
  $net setDoNotTouch 0
  $input_net setDoNotTouch 0
  set cell [touchup_insert [$driver_inst getMaster] $input_net $far $x $y]
  $net setDoNotTouch 1
  $input_net setDoNotTouch 1
  [[$cell findITerm Y] getNet] setSigType CLOCK
  lappend top_clock_cells $cell
  incr top_clock_copies
  puts [format "d0 touch-up: clock net %s, %d far sinks of %s (%s) take copy %s" [$net getName] [llength $far] \
    [$driver_inst getName] [[$driver_inst getMaster] getName] [$cell getName]]
}
puts "d0 touch-up: $top_clock_copies clock leaf copies"
# global_connect leaves held cells alone, so the copies are held only once their supplies are tied.
if {$top_clock_copies} {
  global_connect
  foreach cell $top_clock_cells {
    $cell setDoNotTouch 1
  }
  parasitics before
}

# Input ports. Flat timing read the hold of req_valid into the ingress 3.8 ps worse at FF than the top's sign-off
# (-1.0 against +2.8 ps, run 063), because it refers the port's budget to another clock arrival. Each data input
# port whose paths hold by less than 10 ps gets a delay buffer after its pin, as in the ECO stage, where its setup
# slack stays over ECO_PORT_SETUP_KEEP.
set top_port_margin 10.0
set top_setup_keep [expr {[info exists ::env(ECO_PORT_SETUP_KEEP)] ? $::env(ECO_PORT_SETUP_KEEP) : 100.0}]
set top_port_delays 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match rst_* $name]} continue
  set hold_ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $hold_ends]} continue
  set hold [expr {[[lindex $hold_ends 0] slack] * 1e12}]
  if {$hold >= $top_port_margin} continue
  set setup_ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
  set setup [expr {[llength $setup_ends] ? [[lindex $setup_ends 0] slack] * 1e12 : 1e9}]
  if {$setup < $top_setup_keep} {
    puts [format "d0 touch-up: input %s hold %.1f ps left, setup %.1f ps" $name $hold $setup]
    continue
  }
  set bterm [$touchup_block findBTerm $name]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set cell [touchup_insert [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [$bterm getNet] $loads $x $y]
  incr top_port_delays
  puts [format "d0 touch-up: input %s hold %.1f ps, setup %.1f ps, delay buffer %s" $name $hold $setup [$cell getName]]
}
puts "d0 touch-up: $top_port_delays input-port delay buffers"
if {$top_port_delays} {
  global_connect
  parasitics before
}
