# C0 TOP AFTER THE TREE
# The C0 top's hook between the tree and timing repair, in place of flow/c0/clock_balance.tcl alone. Three steps:
#
# 1. The gated branches, as in the partitions (flow/c0/clock_balance.tcl).
#
# 2. The hierarchy's mean. The tree builder delays the top's registers through chains of delay buffers to the
#    partitions' clock pins plus the latency that their Liberty views give, which is the latest register's and
#    not the mean. The C0 partitions' clock-port buffer and fine clock gates made that latency longer (the bank's
#    mean from its clock port: 241.9 ps at SS in A0, 321.8 ps in C0), and the first C0 top put its own registers
#    at a mean of 690 ps against 657 ps over the whole hierarchy, on placement estimates. The ECO stage balances
#    them to the hierarchy's mean by flow/common/clock_balance.tcl, but only after routing, while the hold
#    buffers that repair inserts here stay. The same script therefore runs here too, on placement estimates, so
#    that repair sees the tree that the ECO will keep. Its log lines start with "eco:", as in the ECO stage.
#
# 3. Hold repair with delay cells. Port budgets count from the register nearest the top's mean arrival, and the
#    SDC's 5% early and late derates apply to the whole latency on either side of a port path, so each input
#    path needs about a tenth of the latency plus the 10 ps of uncertainty in hold (63.8 ps short from req_data[11]
#    to its ingress register at SS, on placement estimates). Repair then used BUFx2 at about 12 ps a cell at FF:
#    1,604 buffers at CTS in the first C0 top, 7.99% of the top's standard-cell area against the limit of 8%. The
#    platform's dont-use list (*xp*) also bars the HB delay cells, which give 35 to 42 ps at FF for 0.102 um2
#    (HB4xp67) against 14 to 21 ps for 0.073 um2 (BUFx2). Here timing repair runs for setup first and for hold
#    second, as the flow's one call does, with the RVT HB cells free for the hold pass only: OpenROAD takes the
#    buffer with the most delay per area for hold, and RVT gives the most delay. On the same placed database the
#    CTS repair then inserted 875 hold buffers covering 6.09% of the area, against 1,411 buffers without the
#    delay cells.
source $::env(FLOW_DIR)/c0/clock_balance.tcl

# A following clock (BALANCE_FOLLOW, D0) starts some 430 ps ahead of its leader. The balance gains delay at a
# root only where one cell takes the port's net, and the tree builder hangs two cells on clk_ahb's port, a delay
# chain and the root buffer whose branch holds the statistics registers: on the first D0 top the 160 registers
# there kept 197 ps while the other 152 reached 616 ps. One buffer at the port's pin takes every cell that the port
# drove, so that the whole tree can gain delay below it.
if {[info exists ::env(BALANCE_FOLLOW)] && $::env(BALANCE_FOLLOW) ne ""} {
  set block [ord::get_db_block]
  set follower [lindex [split $::env(BALANCE_FOLLOW) :] 0]
  set bterm [$block findBTerm [get_full_name [lindex [get_property [get_clocks $follower] sources] 0]]]
  set port_net [$bterm getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] > 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clkroot_$follower"]
    set root_net [odb::dbNet_create $block "clknet_root_$follower"]
    $root_net setSigType CLOCK
    foreach iterm $port_loads {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
      [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    global_connect
    puts "cts: clock $follower port drove [llength $port_loads] cells, now one root buffer [$buffer getName]"
  }
}

# The balance reads wires through the ECO's eco_parasitics, here the placement estimate.
proc eco_parasitics {tag} { estimate_parasitics -placement }
set ::env(ECO_CLOCK_VIEWS) $::env(PARTITION_VIEWS)
source $::env(FLOW_DIR)/common/clock_balance.tcl

# The ECO stage's balance names its buffers and nets from delaybuf_eco_0 and clknet_delay_eco_0 again, so the
# ones made here take names of their own; they stay delaybuf_* for the ECO's chains.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match delaybuf_eco_* $name]} {
    $inst rename [string map {delaybuf_eco_ delaybuf_cts_} $name]
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match clknet_delay_eco_* $name]} {
    $net rename [string map {clknet_delay_eco_ clknet_delay_cts_} $name]
  }
}

# PARTITION OUTPUT BUFFERS
# Placement buffers a partition output toward its far loads, and on the first D0 top the first buffer on
# u_bank_3's scan_out[7] stood 70 um from the pin, where flat timing read 117.4 ps of transition at SS (run 061).
# An output with a load 30 um or more from its pin gets a buffer just outside the partition at the pin, which
# takes every load, so that the partition's driver sees a short wire whatever the placement did beyond it.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 30.0]
set offset [ord::microns_to_dbu 1.5]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set loads {}
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      lappend loads $load
      set load_box [$load getBBox]
      set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $pin_x)
                          + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $pin_y)}]
      set far [expr {max($far, $distance)}]
    }
    foreach bterm [$net getBTerms] {
      set port_box [$bterm getBBox]
      set distance [expr {abs(([$port_box xMin] + [$port_box xMax]) / 2 - $pin_x)
                          + abs(([$port_box yMin] + [$port_box yMax]) / 2 - $pin_y)}]
      set far [expr {max($far, $distance)}]
    }
    if {$far < $reach} continue

    set buffer [odb::dbInst_create $block $master "partition_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "partition_out_$index"]
    incr index
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set sides [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] \
      [expr {[$box yMax] - $pin_y}]]
    switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
      0 { $buffer setLocation [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}] $pin_y }
      1 { $buffer setLocation [expr {[$box xMax] + $offset}] $pin_y }
      2 { $buffer setLocation $pin_x [expr {[$box yMin] - $offset - [[$buffer getMaster] getHeight]}] }
      3 { $buffer setLocation $pin_x [expr {[$box yMax] + $offset}] }
    }
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "cts: $index partition outputs with a load 30 um or more away buffered at the pin"

# SCAN ORDER
# Chains are cut by placement before the tree exists, so consecutive flops often sit on different leaf nets, and
# in the first D0 top 436 of its 1,314 hold buffers sat on egress scan inputs, between slot registers of different
# gated branches. Each chain of the top keeps its flops and its two ends, and takes its inner flops leaf net by
# leaf net, in the order in which the placed chain first reaches each net and in placement order inside it, so
# that a chain crosses between branches once per leaf net.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[string match BUF* $master]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

proc remove_unloaded_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set feed [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffers $feed
}

set block [ord::get_db_block]
set reordered 0
set removed_before [llength [$block getInsts]]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} continue
  set flops {}
  set flop [scan_successor [$bterm getNet]]
  while {$flop ne "" && [llength $flops] <= 600} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] < 4} continue
  if {[llength $flops] > 600} { error "cts: the chain from [$bterm getName] does not end" }

  set groups [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [list [lindex $flops 0]]
  dict for {leaf members} $groups { lappend order {*}$members }
  lappend order [lindex $flops end]

  set crossings_before 0
  set crossings_after 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    foreach {list counter} [list $flops crossings_before $order crossings_after] {
      set previous [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]
      if {[[[lindex $list $i] findITerm CLK] getNet] ne $previous} { incr $counter }
    }
  }

  for {set i 1} {$i < [llength $order]} {incr i} {
    set input [[lindex $order $i] findITerm SI]
    set old [$input getNet]
    set new [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    if {$old eq $new} continue
    $input disconnect
    $input connect $new
    remove_unloaded_buffers $old
  }
  incr reordered
  puts "cts: scan chain from [$bterm getName], [llength $flops] flops on [dict size $groups] leaf nets,\
    leaf changes $crossings_before before and $crossings_after after"
}
puts "cts: $reordered top scan chains ordered by leaf net,\
  [expr {$removed_before - [llength [$block getInsts]]}] scan buffers left without loads removed"
estimate_parasitics -placement

set ::c0_hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R
  */HB4xp67_ASAP7_75t_R}]
if {[llength $::c0_hold_cells] != 8} {
  error "cts: [llength $::c0_hold_cells] HB delay cells found at two corners, expected 8"
}
rename ::repair_timing_helper ::c0_flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::c0_flow_repair_timing_helper -setup {*}$args
  unset_dont_use $::c0_hold_cells
  ::c0_flow_repair_timing_helper -hold {*}$args
  set_dont_use $::c0_hold_cells
}
