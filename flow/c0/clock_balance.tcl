# GATED BRANCH BALANCE
# The C0 RTL gives the bank about ninety clock gates, and the tree builder balances gated against free branches
# coarsely: in the first C0 bank its delay chains put the free registers 60 to 80 ps after the gated ones, and the
# shift paths between them asked for over a thousand hold buffers. Here every delay chain and every clock gate
# is a place to act, in the order of their arrival. A chain loses or gains buffers of its own master, and a gate
# gains buffers in front of its clock pin, until the mean arrival of the registers below it lies within half a
# step of the mean over all the level's registers at the first corner of CORNERS. SRAMs are left to the moves
# that follow. The flow sources hook scripts inside a procedure, so the variables that the procedures share are
# global.
proc gate_balance_map_pins {} {
  set ::gate_balance_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[sta::is_clock $pin]} { dict set ::gate_balance_pins [sta::sta_to_db_pin $pin] $pin }
  }
}

proc gate_balance_arrival {iterm} {
  if {![dict exists $::gate_balance_pins $iterm]} { return "" }
  set time [get_property [dict get $::gate_balance_pins $iterm] arrival_max_rise]
  if {$time eq "" || [string is double -strict $time] == 0 || abs($time) > 1e6} { return "" }
  return $time
}

proc gate_balance_is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Register clock pins below a clock net, through buffers, inverters and clock gates.
proc gate_balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks $iterm
      continue
    }
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
    if {[gate_balance_is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[gate_balance_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Clock gates below a clock net.
proc gate_balance_gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
    if {[gate_balance_is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend gates $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gates {*}[gate_balance_gates_below [$output getNet]]
      }
    }
  }
  return $gates
}

proc gate_balance_mean {sinks} {
  set times {}
  foreach iterm $sinks {
    set time [gate_balance_arrival $iterm]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc gate_balance_spread {sinks} {
  set times {}
  foreach iterm $sinks {
    set time [gate_balance_arrival $iterm]
    if {$time ne ""} { lappend times $time }
  }
  set times [lsort -real $times]
  set count [llength $times]
  return [format "%d registers, %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps, mean %.1f ps" $count \
    [lindex $times 0] [lindex $times end] [lindex $times [expr {$count / 20}]] \
    [lindex $times [expr {$count * 19 / 20}]] [expr {[tcl::mathop::+ {*}$times] / $count}]]
}

proc gate_balance_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

proc gate_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A new buffer between a net's driver and the given loads, beside the first load.
proc gate_balance_insert {net loads master} {
  set block [ord::get_db_block]
  set index $::gate_balance_added
  set buffer [odb::dbInst_create $block $master "delaybuf_gate_$index"]
  set new_net [odb::dbNet_create $block "clknet_delay_gate_$index"]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::gate_balance_added
  return $new_net
}

# The last buffer of a chain leaves it, and its loads move to the net that fed it.
proc gate_balance_remove {buffer} {
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  incr ::gate_balance_removed
  return $in_net
}

proc gate_balance_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  gate_balance_map_pins
}

set block [ord::get_db_block]
set ::gate_balance_added 0
set ::gate_balance_removed 0
set ::gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
gate_balance_update

# Target: the mean over every register of each clock, from its port.
set gate_balance_targets [dict create]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set sinks [gate_balance_sinks [$bterm getNet]]
  set mean [gate_balance_mean $sinks]
  if {$mean eq ""} continue
  dict set gate_balance_targets [get_name $clock] [list [$bterm getNet] $mean]
  puts "cts: clock [get_name $clock] before the gate balance: [gate_balance_spread $sinks]"
}

# Cells of one clock's tree: buffers, inverters and gates below its root net.
proc gate_balance_tree {net {tree {}}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $tree $inst] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
    if {[gate_balance_is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set tree $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set tree [gate_balance_tree [$output getNet] $tree]
      }
    }
  }
  return $tree
}

# Places to act: delay chains, each from its first buffer, and clock gates, each at its clock pin. A level with
# two clocks (the top's clk_core and clk_ahb) judges each clock's chains and gates against its own mean only.
proc gate_balance_points {root_net} {
  set tree [gate_balance_tree $root_net]
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $tree $inst]} continue
    if {[string match delaybuf_* [$inst getName]]} {
      set feed [[$inst findITerm A] getNet]
      set driver [gate_balance_driver $feed]
      if {$driver ne "" && [string match delaybuf_* [[$driver getInst] getName]]
          && [gate_balance_single_load [[[$driver getInst] findITerm Y] getNet]] ne ""} continue
      set chain [list $inst]
      while {1} {
        set load [gate_balance_single_load [[[lindex $chain end] findITerm Y] getNet]]
        if {$load eq "" || ![string match delaybuf_* [[$load getInst] getName]]} break
        lappend chain [$load getInst]
      }
      set time [gate_balance_arrival [$inst findITerm A]]
      if {$time ne ""} { lappend points [list $time chain $chain] }
    } elseif {[gate_balance_is_gate $inst]} {
      set pin [$inst findITerm CLK]
      set time [gate_balance_arrival $pin]
      if {$time ne ""} { lappend points [list $time gate $inst] }
    }
  }
  return [lsort -real -index 0 $points]
}

# The chains of one clock, upstream first and each timed afresh, then its gates together, in two passes. A chain
# may lose all its buffers or gain four. A gate whose registers come early gains buffers, at most four a pass, in
# front of its clock pin; in the next pass they form a chain of its own.
proc gate_balance_act {kind item mean} {
  if {$kind eq "chain"} {
    set first [lindex $item 0]
    set last [lindex $item end]
    set net [[$last findITerm Y] getNet]
    set step [expr {([gate_balance_arrival [$last findITerm Y]] - [gate_balance_arrival [$first findITerm A]])
                    / [llength $item]}]
    set sinks [gate_balance_sinks $net]
    set master [$last getMaster]
    set name "chain [$first getName] ([llength $item] buffers)"
  } else {
    set net [[$item findITerm CLK] getNet]
    set step $::gate_step_ps
    set sinks [gate_balance_sinks [[$item findITerm GCLK] getNet]]
    set master $::gate_master
    set name "gate [$item getName]"
  }
  set group_mean [gate_balance_mean $sinks]
  if {$group_mean eq "" || $step <= 0} { return 0 }
  set offset [expr {$group_mean - $mean}]
  set count [expr {int(round($offset / $step))}]
  if {$kind eq "gate" && $count > 0} { set count 0 }
  if {$kind eq "chain" && $count > [llength $item]} { set count [llength $item] }
  if {$count < -4} { set count -4 }
  if {$count == 0} { return 0 }
  puts [format "cts: %s %+.1f ps from the mean over %d registers, %+d buffers of %.1f ps" $name $offset \
    [llength $sinks] [expr {-$count}] $step]
  for {set index 0} {$index < $count} {incr index} {
    gate_balance_remove [lindex $item end-$index]
  }
  for {set index 0} {$index < -$count} {incr index} {
    if {$kind eq "chain"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
    } else {
      set loads [list [$item findITerm CLK]]
    }
    set net [gate_balance_insert $net $loads $master]
  }
  return 1
}

set ::gate_step_ps 27.0
dict for {clock target} $gate_balance_targets {
  lassign $target root_net mean
  for {set pass 1} {$pass <= 2} {incr pass} {
    set points [gate_balance_points $root_net]
    foreach point $points {
      lassign $point - kind item
      if {$kind eq "chain" && [gate_balance_act chain $item $mean]} { gate_balance_update }
    }
    # A gate below one that acted in this pass waits for the next, since its registers have moved.
    set acted 0
    set moved [dict create]
    foreach point [gate_balance_points $root_net] {
      lassign $point - kind item
      if {$kind ne "gate" || [dict exists $moved $item]} continue
      if {[gate_balance_act gate $item $mean]} {
        incr acted
        foreach gate [gate_balance_gates_below [[$item findITerm GCLK] getNet]] { dict set moved $gate 1 }
      }
    }
    if {$acted} { gate_balance_update }
    puts "cts: clock $clock after pass $pass: [gate_balance_spread [gate_balance_sinks $root_net]]"
  }
}
puts "cts: gate balance removed $::gate_balance_removed and added $::gate_balance_added delay buffers"
