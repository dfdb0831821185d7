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
