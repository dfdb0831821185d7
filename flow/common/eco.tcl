# ECO ON THE ROUTED DATABASE
# Reads the routed and filled database (5_3_fillcell.odb), times it on extracted parasitics at each corner of
# CORNERS, mends the remaining slew, setup and hold misses with small edits, and routes the edited database
# again. Writes 5_4_eco.odb, which the Makefile then hands to the finishing stage as 5_route.odb.
#
# Each edit sees the routed wires of the nets that it does not touch (SPEF from OpenRCX, one read for each
# corner) and a placement estimate for the nets that it makes or changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc eco_extract {tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_parasitics $tag
}

proc eco_parasitics {tag} {
  eco_read_parasitics $::env(RESULTS_DIR)/5_4_eco_$tag.spef
}

proc eco_report {tag} {
  eco_report_state eco $tag 3
}

source $::env(LAYER_PARASITICS_FILE)
eco_extract before
eco_report before

# STATE BEFORE THE EDITS
# Each instance's master and place, and each signal net's pins, so that the nets that the edits touch are found
# afterwards by comparison alone.
remove_fillers
set before_insts [eco_instance_state $block]
set before_nets [eco_net_state $block]

# EDITS

# Clock leaves. Sign-off holds the slew at each register's clock pin to 60 ps at the typical corner, which the
# tree builder does not see. The slowest corner loaded here gives the slew of a pin; a pin over
# ECO_CLOCK_SLEW_PS (70 ps at SS, about 55 ps at TT) has its leaf driver, a buffer or a clock gate, raised one
# drive strength, at most twice.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 70.0}]
set clock_sizes {
  BUF {BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc next_clock_master {master sizes} {
  if {![regexp {^(BUF|ICG)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} { return "" }
  set ladder [dict get $sizes $kind]
  set index [lsearch -exact $ladder "$kind$size"]
  if {$index < 0 || $index + 1 >= [llength $ladder]} { return "" }
  set next "[lindex $ladder [expr {$index + 1}]]$suffix"
  if {[[ord::get_db] findMaster $next] eq "NULL"} { return "" }
  return $next
}
for {set round 0} {$round < 2} {incr round} {
  set raised [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $raised $name]} break
      set next [next_clock_master [[$inst getMaster] getName] $clock_sizes]
      puts [format "eco: clock pin %s at %.1f ps, leaf driver %s (%s) to %s" [get_full_name $pin] \
        [get_property $pin slew_max] $name [[$inst getMaster] getName] [expr {$next eq "" ? "none" : $next}]]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        dict set raised $name 1
      }
      break
    }
  }
  puts "eco: clock round $round raised [dict size $raised] leaf drivers"
  if {![dict size $raised]} break
  # A new master leaves the estimator's state stale: estimate and read the wires again.
  eco_parasitics before
}

# Clock balance over the partitions, where ECO_CLOCK_VIEWS names their views (the top only).
if {[info exists ::env(ECO_CLOCK_VIEWS)]} {
  source $::env(FLOW_DIR)/common/clock_balance.tcl
}

# Long output wires. A chain's last flop or a port buffer far from its pin drives the whole wire to the port
# (the expander's scan_out[7] ran 137 um to its pin at 212 ps, and 95 um from a BUFx3 gave 158 ps), and
# repair_design leaves port nets alone. Each output port whose driver lies over ECO_PORT_WIRE_UM (80 um,
# Manhattan) from its pin gets repeaters at even steps back from the pin to the driver.
set port_wire [expr {[info exists ::env(ECO_PORT_WIRE_UM)] ? $::env(ECO_PORT_WIRE_UM) : 80.0}]
set repeater_master BUFx4_ASAP7_75t_L
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set box [$bterm getBBox]
  set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [[$driver getInst] getLocation] dx dy
  set dx [ord::dbu_to_microns $dx]
  set dy [ord::dbu_to_microns $dy]
  set length [expr {abs($px - $dx) + abs($py - $dy)}]
  set count [expr {int(ceil($length / $port_wire)) - 1}]
  if {$count < 1} continue
  set port_name [$bterm getName]
  puts [format "eco: port %s driven from %.1f um away by %s, %d repeaters" $port_name $length \
    [[$driver getInst] getName] $count]
  # From the pin back toward the driver: each new repeater drives the one inserted before it.
  set target_net [$net getName]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set x [expr {$px + ($dx - $px) * $fraction}]
    set y [expr {$py + ($dy - $py) * $fraction}]
    set name "eco_port_repeater_$repeaters"
    # insert_buffer appends a number to both names; the new net lies between the driver and the repeater.
    set inserted [insert_buffer -buffer_cell $repeater_master -net [get_nets $target_net] -location [list $x $y] \
      -buffer_name $name -net_name "${name}_in"]
    set repeater [$block findInst [get_full_name $inserted]]
    set target_net [[[$repeater findITerm A] getNet] getName]
    incr repeaters
  }
}
puts "eco: $repeaters port repeaters"
if {$repeaters} {
  eco_parasitics before
}

set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]

# Signal drivers near the slew limit. repair_design judges a net that it does not change by its placement
# estimate, and the routing done again after the edits can lengthen a wire: in expander run 021 an AO21x1 read
# 134 ps on its extracted 15 um wire before the ECO, was left alone, and read 158 ps after it (limit 150). Each
# driver whose pin or loads read over the limit less ECO_SLEW_MARGIN on the extracted wires at the slowest
# corner is raised to the next drive strength of its function that the flow may use.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT_PS)] ? $::env(ECO_SLEW_LIMIT_PS) : 150.0}]
set slew_target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set raised_drivers 0
foreach driver [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[get_property $driver is_clock]} continue
  set worst [get_property $driver slew_max]
  if {$worst < 0.7 * $slew_target} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= $slew_target} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$inst getMaster] getName]
  set next [stronger_master $master]
  puts [format "eco: signal driver %s (%s) at %.1f ps, to %s" [get_full_name $driver] $master $worst \
    [expr {$next eq "" ? "none" : $next}]]
  if {$next ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr raised_drivers
  }
}
puts "eco: $raised_drivers signal drivers raised"
if {$raised_drivers} {
  eco_parasitics before
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose

# Partition inputs. A level over hardened partitions times each one through its Liberty view, and flat timing of
# run 025 read the hold of a scan input into the expander 18 ps worse at FF than the top's flow did through the
# view. Where ECO_PARTITION_HOLD_MARGIN is set (the top only), each partition input pin whose hold slack is under
# it gets buffers in front of it, one at a time and at most four. Partitions have no partition inside, and they
# leave the variable unset.
if {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)]} {
  set partition_margin $::env(ECO_PARTITION_HOLD_MARGIN)
  set delay_master BUFx2_ASAP7_75t_R
  set delays 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
      for {set step 0} {$step < 4} {incr step} {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $partition_margin} break
        set pin_box [[sta::sta_to_db_pin $pin] getBBox]
        set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set name "eco_partition_hold_$delays"
        insert_buffer -buffer_cell $delay_master -load_pins [list $pin] -location [list $x $y] \
          -buffer_name $name -net_name "${name}_net"
        incr delays
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
          read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
        }
        puts [format "eco: partition pin %s hold %.1f ps, delay buffer %d" [get_full_name $pin] $slack [expr {$step + 1}]]
      }
    }
  }
  puts "eco: $delays partition-input delay buffers"
}

# Input ports. With the top's registers balanced to the whole hierarchy's mean (trial of run 028), req_data[123]
# into the ingress read +0.5 ps of hold flat at SS after routing, where the repair above had left 8 ps. Where
# ECO_PORT_HOLD_MARGIN is set (the top only), each data input port whose paths hold by less than it gets a delay
# buffer after its pin, shared by every path from the port, in up to three rounds, as long as the port's setup
# slack stays over ECO_PORT_SETUP_KEEP (100 ps). Clocks and the resets, which have no hold check, are left alone.
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
  set setup_keep [expr {[info exists ::env(ECO_PORT_SETUP_KEEP)] ? $::env(ECO_PORT_SETUP_KEEP) : 100.0}]
  set delay_master BUFx2_ASAP7_75t_R
  set port_delays 0
  for {set round 0} {$round < 3} {incr round} {
    set padded 0
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {[string match rst_* $name]} continue
      set hold_ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
      if {![llength $hold_ends]} continue
      set hold [expr {[[lindex $hold_ends 0] slack] * 1e12}]
      if {$hold >= $port_margin} continue
      set setup_ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
      set setup [expr {[llength $setup_ends] ? [[lindex $setup_ends 0] slack] * 1e12 : 1e9}]
      if {$setup < $setup_keep} {
        puts [format "eco: input %s hold %.1f ps left, setup %.1f ps" $name $hold $setup]
        continue
      }
      set bterm [$block findBTerm $name]
      set port_net [get_nets -quiet [[$bterm getNet] getName]]
      if {$port_net eq ""} { error "eco: no timing net for input $name" }
      set pin_box [$bterm getBBox]
      set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set buffer_name "eco_port_hold_$port_delays"
      insert_buffer -buffer_cell $delay_master -net $port_net -location [list $x $y] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
      puts [format "eco: input %s hold %.1f ps, setup %.1f ps, delay buffer %d" $name $hold $setup [expr {$round + 1}]]
      incr port_delays
      incr padded
    }
    if {!$padded} break
    eco_parasitics before
  }
  puts "eco: $port_delays input-port delay buffers"
}

# Only new and changed cells move in legalisation; every other cell is held where it was routed.
eco_legalize $block $before_insts
global_connect

# NETS TO ROUTE AGAIN
# A net is routed again when its pins differ or one of its cells was resized or moved.
set changed_insts [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set changed_insts $name 1
    incr added
  } elseif {[dict get $before_insts $name] ne [instance_state $inst]} {
    dict set changed_insts $name 1
    incr resized
  }
}
set touched [eco_dirty_nets $block $before_nets $changed_insts]
puts "eco: $added cells added, $resized resized or moved, [llength $touched] nets touched"

# ROUTING AGAIN
# The detailed router, given a routed database, takes the kept wires of untouched nets as foreign shapes and
# raised some 250,000 violations in its first pass (seen on the expander). The edited database is therefore routed
# afresh: every signal wire is destroyed, and global and detailed routing run under the level's settings, as in
# the routing stage.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before extraction, which drops the router's patches (min-area and end-of-line fills)
# from the wires in memory.
orfs_write_db $results/5_4_eco.odb

# TIMING AFTER
eco_extract after
eco_report after
