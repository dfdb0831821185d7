# D0 TRIM EDITS OF THE BANK
# C0's trim edits first, then the bank's clock paths.
source $::env(FLOW_DIR)/c0/eco_edits.tcl

# Clock paths. The SDC holds every pin of the clock network to 80 ps, tree buffer inputs included, but the timer's
# slew report judges those pins by the design limit of 110 ps, and the clock steps of the ECO and of the edits
# above read only register clock pins. In run 063 two nets of the tree reached 85.4 ps at SS: a BUFx10 net to 18
# tree buffers, 5 of them wide-leaf buffers (clkbuf_split_*, flow/common/cts_post.tcl), and a pipe_clk net to one
# wide-leaf buffer 90 um from its driver. The network is traced here from the clock port through buffers, inverters
# and clock gates, and judged at the limit less B0_SLEW_MARGIN at the slowest corner. The edits are made in the trim
# so that the touch-up times the new tree on its own extraction: made in the touch-up, they cost 1.6 ps of hold at
# FF on a pipe_clk branch whose routed wire came out shorter than its estimate (run 064).
set bank_clock_limit 80.0
set bank_clock_target [expr {$bank_clock_limit * (1.0 - $::env(B0_SLEW_MARGIN) / 100.0)}]

proc bank_clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk_core"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc bank_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# As for signal nets, a net whose far loads read more than ECO_WIRE_SLEW_PS over its driver has too long a wire,
# and those loads get a copy of the driver at their centre, fed from the driver's own input net, as at the top.
# Any other net over the target is short of drive, and its driver is raised, up to three rounds with the wires read
# again after each. Clock cells are held, so each edit releases the cells and nets that it changes and holds them
# again.
set bank_clock_ladder {
  BUF {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# Loads of a net, its loads over the target, and whether its wire or its driver sets their slew.
proc bank_clock_over {net driver} {
  set over {}
  set loads 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set slew [edit_slew $iterm]
    if {$slew > $::bank_clock_target} { lappend over $iterm }
    set worst [expr {max($worst, $slew)}]
  }
  set wire [expr {$worst - [edit_slew $driver] > $::edit_wire_slew}]
  return [list $loads $over $wire]
}

set bank_clock_raised 0
for {set round 0} {$round < 3} {incr round} {
  set raised_now 0
  foreach net [bank_clock_nets] {
    set driver [bank_clock_driver $net]
    if {$driver eq ""} continue
    lassign [bank_clock_over $net $driver] loads over wire
    if {!$loads || ($wire && [llength $over] < $loads) || \
        (![llength $over] && [edit_slew $driver] <= $bank_clock_target)} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[regexp {^(BUF|ICG)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
      set ladder [dict get $bank_clock_ladder $kind]
      set index [lsearch -exact $ladder "$kind$size"]
      if {$index >= 0 && $index + 1 < [llength $ladder]} {
        set next "[lindex $ladder [expr {$index + 1}]]$suffix"
        if {[[ord::get_db] findMaster $next] eq "NULL"} { set next "" }
      }
    }
    puts [format "d0 trim: clock net %s, %d of %d loads over %.1f ps, driver %s (%s) at %.1f ps to %s" \
      [$net getName] [llength $over] $loads $bank_clock_target [$inst getName] $master [edit_slew $driver] \
      [expr {$next eq "" ? "none" : $next}]]
    if {$next eq ""} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $next]
    $inst setDoNotTouch $held
    incr raised_now
  }
  puts "d0 trim: clock drive round $round raised $raised_now drivers"
  incr bank_clock_raised $raised_now
  if {!$raised_now} break
  parasitics before
}

set bank_clock_copies 0
foreach net [bank_clock_nets] {
  set driver [bank_clock_driver $net]
  if {$driver eq ""} continue
  lassign [bank_clock_over $net $driver] loads far wire
  if {!$wire || ![llength $far] || [llength $far] == $loads} continue
  set driver_inst [$driver getInst]
  set input ""
  if {[regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
  }
  if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "d0 trim: clock net [$net getName] keeps [llength $far] far loads, no copy of [$driver_inst getName]"
    continue
  }
  lassign [edit_location $far] x y
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set copy [edit_insert [$input getNet] $far [$driver_inst getMaster] $x $y]
  $net setDoNotTouch $held
  incr bank_clock_copies
  puts [format "d0 trim: clock net %s, %d far loads of %s (%s) take copy %s" [$net getName] [llength $far] \
    [$driver_inst getName] [[$driver_inst getMaster] getName] [$copy getName]]
}
puts "d0 trim: $bank_clock_copies clock copies"

if {$bank_clock_raised || $bank_clock_copies} {
  parasitics before
}

# Port skew. Sign-off holds each port register's clock within 62.5 ps of the port registers' mean at SS, and the
# faster trunk above moves that mean earlier: in run 064 the drain's port registers on one leaf of the ungated
# tree read 62.9 ps after it. Port registers are taken as the timer's first registers after each input and last
# before each output, in the functional mode, and a leaf driver with a port register more than 4 ps short of the
# limit after the mean is raised one size, up to two rounds.
set bank_skew_target [expr {62.5 - 4.0}]
set bank_registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set bank_registers [get_full_name [$pin instance]] $pin
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set bank_port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  foreach inst [sta::get_fanout -from $port -flat -endpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {[dict exists $bank_registers $name]} { dict set bank_port_registers $name [dict get $bank_registers $name] }
  }
}
foreach port [all_outputs] {
  foreach inst [sta::get_fanin -to $port -flat -startpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {[dict exists $bank_registers $name]} { dict set bank_port_registers $name [dict get $bank_registers $name] }
  }
}
for {set round 0} {$round < 2} {incr round} {
  set arrivals {}
  dict for {name pin} $bank_port_registers {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set leaves [dict create]
  dict for {name pin} $bank_port_registers {
    set late [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$late <= $bank_skew_target} continue
    set driver [bank_clock_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![dict exists $leaves [$inst getName]] || [dict get $leaves [$inst getName]] < $late} {
      dict set leaves [$inst getName] $late
    }
  }
  puts [format "d0 trim: %d port registers, mean clock %.1f ps at SS, %d leaf drivers with one over %.1f ps after it" \
    [dict size $bank_port_registers] $mean [dict size $leaves] $bank_skew_target]
  if {![dict size $leaves]} break
  set raised_now 0
  dict for {name late} $leaves {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set next ""
    if {[regexp {^(BUF|ICG)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
      set ladder [dict get $bank_clock_ladder $kind]
      set index [lsearch -exact $ladder "$kind$size"]
      if {$index >= 0 && $index + 1 < [llength $ladder]} {
        set next "[lindex $ladder [expr {$index + 1}]]$suffix"
        if {[[ord::get_db] findMaster $next] eq "NULL"} { set next "" }
      }
    }
    puts [format "d0 trim: leaf driver %s (%s), port register %.1f ps after the mean, to %s" $name $master $late \
      [expr {$next eq "" ? "none" : $next}]]
    if {$next eq ""} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $next]
    $inst setDoNotTouch $held
    incr raised_now
    incr bank_clock_raised
  }
  if {!$raised_now} break
  parasitics before
}
unset_case_analysis [get_ports {scan_en test_mode}]

# The port budgets count from the mean clock arrival of the port registers, which these edits move, so the SDC is
# read again, as after the tree, for the repairs that follow.
if {$bank_clock_raised || $bank_clock_copies} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

set bank_clock_left 0
foreach net [bank_clock_nets] {
  foreach iterm [$net getITerms] {
    if {[edit_slew $iterm] > $bank_clock_target} { incr bank_clock_left }
  }
}
puts "d0 trim: $bank_clock_left clock pins over $bank_clock_target ps after the edits, new wires estimated"
