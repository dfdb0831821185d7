suppress_message STA 1212
source $::env(FLOW_DIR)/handoff_read_liberty.tcl
set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set directory $::env(HANDOFF_DIR)
set spef ${level}_$::env(HANDOFF_CORNER).spef
set sdc ${level}_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER).sdc

# NETLIST AND PARASITICS
# Besides the kit's views, only hand-off files are read: the partitions' views at the top.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $directory/$level.v
link_design $level
read_spef $directory/$spef

# A driver without loads, such as the tree's dummy loads, has no parasitics.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "unannotated driver $name is not in the netlist" }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} continue
  set loads 0
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} { if {[[$iterator next] is_load]} { incr loads } }
  $iterator finish
  if {$loads} { lappend missing $name }
}
if {[llength $missing]} { error "[llength $missing] loaded drivers have no parasitics in $spef, [lindex $missing 0] first" }

# CONSTRAINTS
read_sdc $directory/$sdc
puts [format "handoff %s %s %s setup %.1f ps hold %.1f ps" $level $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# OWN VIEWS
# The abstract and the timing view carry the netlist's ports, and the abstract the supply pins besides.
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

read_lef $directory/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$level.lef has no macro $level" }
set pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { lappend supplies [$term getName] } else { lappend pins [$term getName] }
}
if {[lsort $pins] ne $ports} { error "the pins of $level.lef differ from the netlist's ports" }

read_liberty $directory/${level}_$corner.lib
set pins {}
foreach pin [get_lib_pins ${level}_$corner/$level/*] {
  if {![$pin is_bus] && [get_name $pin] ni $supplies} { lappend pins [get_name $pin] }
}
if {[lsort $pins] ne $ports} { error "the pins of ${level}_$corner.lib differ from the netlist's ports" }
puts "handoff $level [llength $ports] ports in the netlist, $level.lef and ${level}_$corner.lib"

# SUPPLIES
# flow/handoff_supplies_check.py reads the Liberty view, the abstract and the power-aware netlist on its own: the
# supplies' voltage_map, pg_pin groups and related pins, the abstract's supply pins on the layer the level above
# connects to and its units and grid against the technology LEF, and every instance's supply pins on VDD or VSS by
# its master's LEF. Any finding fails the session.
set kit {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[string match asap7sc7p5t_* [file tail $library]]} { set kit $library; break }
}
if {$kit eq {}} { error "no kit Liberty file among the $corner corner's files" }
set included {}
if {$::env(HANDOFF_INCLUDED) ne {}} { set included [list --included {*}$::env(HANDOFF_INCLUDED)] }
if {[catch {exec python3 $::env(FLOW_DIR)/handoff_supplies_check.py --level $level --netlist $directory/$level.v \
    --pg-netlist $directory/${level}_pg.v {*}$included --cell-lef {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --abstract $directory/$level.lef --strap-layer $::env(HANDOFF_STRAP_LAYER) --tech-lef $::env(TECH_LEF) \
    --liberty $directory/${level}_$corner.lib --kit-liberty $kit 2>@1} result]} {
  error "supply check failed: $result"
}
puts $result
