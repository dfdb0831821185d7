# C0 TOP EDITS
# The edits of every C0 level (flow/c0/eco_edits.tcl), then delay buffers in front of the partitions' input pins
# that the top's input ports reach.
#
# Flat timing counts the port budgets from the register nearest the whole hierarchy's mean clock arrival, and the
# top's own timing from the register nearest the top's own mean. The ECO balances the top's registers to the
# hierarchy's mean at SS only, so at FF the two references part: in run 055 the flat reference was a bank register
# clocked at 335.9 ps, and the top's own registers' mean lay near 365 ps. There the expander's scan_en held by
# 18.9 ps in the top's own timing on the flow's SDC after the ECO's routing, and by -1.7 ps flat at FF in shift (the
# ECO stage's partition-input step, whose margin is 30 ps, had read it before its routing and left it). Here each
# partition input pin whose worst hold path starts at an input port gets BUFx2 buffers in front of it, one at a
# time and at most three, until that path holds by 45 ps in the top's own timing, while the pin's setup slack
# stays over 40 ps (10 ps after a buffer's 30 ps at SS). The 45 ps were set when the gap looked like more than
# 31.7 ps, and leave about 24 ps flat on that path. Setup is judged in the flow's terms, which give scan_en 375 ps
# where sign-off's shift mode gives it 3 ns. Paths from the top's registers into the partitions count from their
# real clocks in both timings and are left to the ECO.
source [file join [file dirname [info script]] eco_edits.tcl]

set port_pin_hold 45.0
set port_pin_setup_keep 40.0
set port_pin_master BUFx2_ASAP7_75t_R
set port_pin_count 0
set port_pin_inputs [all_inputs -no_clocks]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
    set pin_hold [get_property $pin slack_min]
    if {![string is double -strict $pin_hold] || $pin_hold >= $port_pin_hold} continue
    for {set step 0} {$step < 3} {incr step} {
      set paths [find_timing_paths -from $port_pin_inputs -to $pin -path_delay min -group_path_count 1 \
        -sort_by_slack]
      if {![llength $paths]} break
      set hold [expr {[[lindex $paths 0] slack] * 1e12}]
      if {$hold >= $port_pin_hold} break
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $port_pin_setup_keep} {
        puts [format "c0 eco: partition pin %s hold %.1f ps from a port, setup %s ps, left" [get_full_name $pin] \
          $hold $setup]
        break
      }
      set pin_box [[sta::sta_to_db_pin $pin] getBBox]
      set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set name "c0_port_pin_hold_$port_pin_count"
      insert_buffer -buffer_cell $port_pin_master -load_pins [list $pin] -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
      incr port_pin_count
      parasitics before
      puts [format "c0 eco: partition pin %s hold %.1f ps from a port, setup %.1f ps, delay buffer %d" \
        [get_full_name $pin] $hold $setup [expr {$step + 1}]]
    }
  }
}
puts "c0 eco: $port_pin_count delay buffers in front of partition pins that ports reach"
