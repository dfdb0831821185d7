# CLOCK BALANCE OVER THE PARTITIONS
# The tree builder balances the top's registers to the partitions' clock pins through chains of delay buffers,
# judged on placement estimates and on the Liberty views' clock tree paths. On the routed top of run 027 the top's
# clk_core registers spread from 476 to 580 ps at SS, with the statistics registers and egress slice 0 some 50 ps
# after the mean over the whole hierarchy (504.6 ps), and the port budgets, which count from the register nearest
# the mean, read up to 16 ps apart between the top's own timing and flat timing. Here each delay chain loses or
# gains buffers of its own master until the mean arrival of the registers below it, partitions' registers
# included, lies within one buffer of the hierarchy's mean at the first corner of CORNERS. Each partition's
# register count and mean latency from its clock port come from ECO_CLOCK_VIEWS/MASTER_CORNER.arrival, at two port
# slews, between which the slew at the partition's pin is interpolated.
proc balance_views {dir corners} {
  set views [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || [dict exists $views $master]} continue
    foreach corner $corners {
      set path $dir/${master}_$corner.arrival
      if {![file readable $path]} { error "eco: clock balance needs $path" }
      set handle [open $path]
      foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 7} { error "eco: $path: line not understood: $line" }
        lassign $line clock count low_slew low_latency - high_slew high_latency
        dict set views $master $clock $corner [list $count $low_slew $low_latency $high_slew $high_latency]
      }
      close $handle
    }
  }
  return $views
}

# Timing pins of the clock network, found by their database pins.
proc balance_map_pins {} {
  set ::balance_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[sta::is_clock $pin]} { dict set ::balance_pins [sta::sta_to_db_pin $pin] $pin }
  }
}

# Arrival in ps of a rising clock edge at a pin, midway between early and late.
proc balance_time {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} { return "" }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc balance_arrival {iterm clock corner} {
  if {![dict exists $::balance_pins $iterm]} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no clock network"
  }
  return [balance_time [dict get $::balance_pins $iterm] $clock $corner]
}

# Register clock pins and partition clock pins below a clock net, through buffers, inverters and clock gates.
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks [list partition $iterm]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend sinks [list register $iterm]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[balance_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Weight and mean arrival of the registers below a net, each partition counted by its registers.
proc balance_mean {net clock corner views} {
  set weight 0
  set sum 0.0
  foreach sink [balance_sinks $net] {
    lassign $sink kind iterm
    set time [balance_arrival $iterm $clock $corner]
    if {$time eq ""} continue
    if {$kind eq "register"} {
      incr weight
      set sum [expr {$sum + $time}]
    } else {
      set master [[[$iterm getInst] getMaster] getName]
      if {![dict exists $views $master $clock $corner]} continue
      lassign [dict get $views $master $clock $corner] count low_slew low_latency high_slew high_latency
      set slew [get_property [dict get $::balance_pins $iterm] slew_max]
      set latency [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
      incr weight $count
      set sum [expr {$sum + $count * ($time + $latency)}]
    }
  }
  return [list $weight [expr {$weight ? $sum / $weight : 0.0}]]
}

proc balance_spread {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set time [balance_time $pin $clock $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "no registers" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%d registers, %.1f to %.1f ps, mean %.1f ps" [llength $times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $mean]
}

proc balance_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

set block [ord::get_db_block]
set corners $::env(CORNERS)
set balance_corner [lindex $corners 0]
set views [balance_views $::env(ECO_CLOCK_VIEWS) $corners]
sta::worst_slack_cmd max
balance_map_pins

# Targets: the hierarchy's mean for each clock, from its port.
set targets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  lassign [balance_mean $root_net $name $balance_corner $views] weight mean
  if {!$weight} continue
  dict set targets $name $mean
  puts [format "eco: clock %s hierarchy mean %.1f ps over %d registers at %s; top's own %s" $name $mean $weight \
    $balance_corner [balance_spread $name $balance_corner]]
}

# A following clock is balanced to its leader's target instead of its own (BALANCE_FOLLOW = follower:leader). The
# top's clk_ahb follows clk_core: in shift both ports take one clock in phase, and the paths between the two
# domains then hold as paths within one clock. Its registers start some 300 ps ahead of the hierarchy's mean, so
# its root may gain more buffers than the usual four a pass.
set gain_limits [dict create]
if {[info exists ::env(BALANCE_FOLLOW)] && $::env(BALANCE_FOLLOW) ne ""} {
  lassign [split $::env(BALANCE_FOLLOW) :] follower leader
  if {![dict exists $targets $follower] || ![dict exists $targets $leader]} {
    error "eco: BALANCE_FOLLOW $::env(BALANCE_FOLLOW) names a clock without registers here"
  }
  dict set targets $follower [dict get $targets $leader]
  dict set gain_limits $follower 32
  puts [format "eco: clock %s follows %s, target %.1f ps" $follower $leader [dict get $targets $leader]]
}

# Delay chains, each from its first buffer.
proc balance_chains {} {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set feed [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match delaybuf_* [$driver getName]]
        && [balance_single_load [[$driver findITerm Y] getNet]] ne ""} continue
    set chain [list $inst]
    while {1} {
      set load [balance_single_load [[[lindex $chain end] findITerm Y] getNet]]
      if {$load eq "" || ![string match delaybuf_* [[$load getInst] getName]]} break
      lappend chain [$load getInst]
    }
    dict set chains [[[lindex $chain end] findITerm Y] getNet] $chain
  }
  return $chains
}

proc balance_has_partition {net} {
  foreach sink [balance_sinks $net] {
    if {[lindex $sink 0] eq "partition"} { return 1 }
  }
  return 0
}

# The nets that lead to top registers alone, below a net that also reaches a partition.
proc balance_roots {net} {
  if {![balance_has_partition $net]} { return [list $net] }
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend roots {*}[balance_roots [$output getNet]]
      }
    }
  }
  return $roots
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A new buffer of the given master between a net's driver and its loads, beside the driver.
proc balance_insert {net master index} {
  set block [ord::get_db_block]
  set driver [balance_driver $net]
  set buffer [odb::dbInst_create $block $master "delaybuf_eco_$index"]
  set new_net [odb::dbNet_create $block "clknet_delay_eco_$index"]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $new_net
}

# The last buffer of a chain leaves it, and its loads move to the net that fed it.
proc balance_remove {buffer} {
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
  return $in_net
}

# Places to act, in the order of their arrival: every chain that reaches top registers alone, which can lose
# or gain buffers, and every root of top registers alone, which can gain them.
set chains [balance_chains]
set points {}
foreach clock [dict keys $targets] {
  set root_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  foreach net [balance_roots $root_net] {
    set driver [balance_driver $net]
    # A root that the port drives gains its buffers below the tree's first buffer.
    if {$driver eq "" && [llength [$net getITerms]] == 1} {
      set first [[lindex [$net getITerms] 0] getInst]
      foreach output [$first getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set net [$output getNet] }
      }
      set driver [balance_driver $net]
    }
    if {$driver eq "" || [dict exists $chains $net]} continue
    lappend points [list [balance_arrival $driver $clock $balance_corner] $clock root $net]
  }
  dict for {net chain} $chains {
    set pin [dict get $::balance_pins [[lindex $chain 0] findITerm A]]
    if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]} continue
    if {[balance_has_partition $net]} continue
    lappend points [list [balance_arrival [[lindex $chain 0] findITerm A] $clock $balance_corner] $clock chain $chain]
  }
}

set step_estimate 23.5
set removed 0
set added 0
foreach point [lsort -real -index 0 $points] {
  lassign $point - clock kind item
  if {$kind eq "chain"} {
    set chain $item
    set net [[[lindex $chain end] findITerm Y] getNet]
    set step [expr {([balance_arrival [[lindex $chain end] findITerm Y] $clock $balance_corner] -
                     [balance_arrival [[lindex $chain 0] findITerm A] $clock $balance_corner]) / [llength $chain]}]
    set step_estimate $step
    set master [[lindex $chain end] getMaster]
    set name "chain [[lindex $chain 0] getName] ([llength $chain] buffers)"
  } else {
    set net $item
    set step $step_estimate
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set name "root [$net getName]"
  }
  lassign [balance_mean $net $clock $balance_corner $views] weight mean
  if {!$weight} continue
  set offset [expr {$mean - [dict get $targets $clock]}]
  set count [expr {int(round($offset / $step))}]
  if {$kind eq "root" && $count > 0} { set count 0 }
  if {$kind eq "chain" && $count > [llength $chain]} { set count [llength $chain] }
  set gain_limit [expr {[dict exists $gain_limits $clock] ? [dict get $gain_limits $clock] : 4}]
  if {$count < -$gain_limit} { set count -$gain_limit }
  if {$count == 0} continue
  puts [format "eco: %s %+.1f ps from the mean over %d registers, %+d buffers of %.1f ps" $name $offset $weight \
    [expr {-$count}] $step]
  for {set index 0} {$index < $count} {incr index} {
    balance_remove [lindex $chain end-$index]
    incr removed
  }
  for {set index 0} {$index < -$count} {incr index} {
    if {$kind eq "chain"} {
      set net [balance_insert $net $master $added]
    } else {
      balance_insert $net $master $added
    }
    incr added
  }
  eco_parasitics before
  sta::worst_slack_cmd max
  balance_map_pins
}
puts "eco: clock balance removed $removed and added $added delay buffers"
foreach clock [dict keys $targets] {
  puts "eco: clock $clock after balance, top's own [balance_spread $clock $balance_corner]"
}
