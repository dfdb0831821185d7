# Reads the copy of the level's routed A0 database (B0_START in RESULTS_DIR), times it on its extracted wires
# under the B0 constraints at each corner of CORNERS, mends slew, setup and hold with new and resized cells, and
# routes the touched nets globally. Writes 5_b0_edited.odb for the detailed routing in route.tcl, and
# 5_route.sdc. Clock tree, macros, pins, power grid and outline are left as they are.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/common/eco_procs.tcl
set results $::env(RESULTS_DIR)
read_db $results/$::env(B0_START).odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Every net starts from the A0 extraction of the start database (b0_before.spef). A net that an edit makes or
# changes gets a placement estimate from the resizer until it is routed again. Extraction in this session would
# drop the router's patches from the kept wires (48,396 on the bank), which the detailed router then takes for
# some 330,000 violations, so the session extracts only after the database is written.
proc parasitics {tag} {
  eco_read_parasitics $::env(RESULTS_DIR)/b0_$tag.spef
}
parasitics before

# The SDC's port budgets count from the mean clock arrival, so it is read once the wires are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc report {tag} {
  eco_report_state b0 $tag 5
}
report before

# CHANGE LIMIT
# Standard cells as sign-off counts them: every instance with a signal pin that is no block, so taps and fill
# are left out and tie cells are in.
proc standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}
set standard_cells 0
foreach inst [$block getInsts] {
  incr standard_cells [standard_cell $inst]
}
set change_limit [expr {int(floor($::env(B0_CHANGE_PERCENT) / 100.0 * $standard_cells))}]
puts "b0: $standard_cells standard cells at the start, at most $change_limit added, resized or moved"

# FROZEN CLOCK TREE
# Clock nets and the buffers and gates that drive them are out of the resizer's reach. Registers keep their
# clock pins, and only their data side may change.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "b0: $clock_cells clock tree cells held"

# STATE BEFORE THE EDITS
remove_fillers
set before_insts [eco_instance_state $block]
set before_nets [eco_net_state $block]
global_route -start_incremental

# A stepping's own edits (ECO_EDIT_TCL), counted and routed again like the resizer's.
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# SIGNAL DRIVERS
# The resizer judges a net that it does not change by its placement estimate, and the extracted wire can be
# longer. Each driver whose pin, loads or output port read over the slew target on the extracted wires is raised
# to the next drive strength of its function that the flow may use, or at its largest size moves to a faster
# threshold voltage.
set slew_margin $::env(B0_SLEW_MARGIN)

# The same cell on a faster threshold voltage, for a driver at its largest size: the footprint stays, so the cell
# keeps its place.
proc faster_master {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {![string match *$slower $master]} continue
    set name "[string range $master 0 end-[string length $slower]]$faster"
    if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} { return "" }
    return $name
  }
  return ""
}
# The timer's own slew check, under a limit B0_SLEW_MARGIN tighter, finds the pins and ports to mend.
set slew_target [expr {$::env(B0_SLEW_LIMIT_PS) * (1.0 - $slew_margin / 100.0)}]
set slew_report $::env(REPORTS_DIR)/b0_slew_target.rpt
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $slew_report
set_max_transition $::env(B0_SLEW_LIMIT_PS) [current_design]
set drivers [dict create]
set driver_pins [dict create]
set source [open $slew_report]
while {[gets $source line] >= 0} {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
  if {abs($limit - $slew_target) > 0.01} continue
  set pins [get_pins -quiet $name]
  set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set key [get_full_name $driver]
    if {![dict exists $drivers $key] || [dict get $drivers $key] < $slew} {
      dict set drivers $key $slew
      dict set driver_pins $key $driver
    }
  }
}
close $source

set raised 0
dict for {name worst} $drivers {
  set inst [[sta::sta_to_db_pin [dict get $driver_pins $name]] getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set next [stronger_master $master]
  if {$next eq ""} {
    set next [faster_master $master]
  }
  puts [format "b0: signal driver %s (%s) at %.1f ps, to %s" $name $master $worst \
    [expr {$next eq "" ? "none" : $next}]]
  if {$next ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr raised
  }
}
puts "b0: $raised signal drivers raised"

# A new master leaves the estimator's state stale, so the wires are read again.
parasitics before

# REPAIR
# Slew and capacitance on the resizer's estimates, then setup only where it is short of its margin, then hold
# with delay buffers that setup can afford.
# The setup repair removes no buffer (-skip_buffer_removal). Incremental global routing is on and rebuilds the
# kept nets' routes from the guides saved in the database; to remove a buffer the router must join the routes of
# its two nets at the buffer's pins, and it stops the session (GRT-0703) when neither route has a segment that
# ends at the pin's routing cell. Sizing, pin swaps, new buffers and clones change one driver each and leave the
# kept routes whole.
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
set setup_margin $::env(B0_SETUP_MARGIN)
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -verbose

# LEGALIZATION
# Only new and resized cells move; every other cell is held where A0 routed it.
eco_legalize $block $before_insts

# CHANGES
# Counted as sign-off counts them: a cell of the start that changed master is resized, one whose origin or
# orientation changed is moved, and a cell may be both.
set added 0
set resized 0
set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![standard_cell $inst]} continue
  if {![dict exists $before_insts $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $before_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_insts $name 1
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    dict set changed_insts $name 1
  }
}
set changes [expr {$added + $resized + $moved}]
puts "b0: $added cells added, $resized resized, $moved moved: $changes of at most $change_limit"
if {$changes > $change_limit} {
  error "b0: $changes changed cells, over the limit of $change_limit"
}

# GLOBAL ROUTING OF THE TOUCHED NETS
# A net is routed again when its pins differ or one of its cells is new, resized or moved. Its old wires go, and
# the global router routes it again among the guides of the rest.
set touched [eco_dirty_nets $block $before_nets $changed_insts]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "b0: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt

# The routing session reads the guides from the database.
write_db $results/5_b0_edited.odb
write_sdc -no_timestamp $results/5_route.sdc
