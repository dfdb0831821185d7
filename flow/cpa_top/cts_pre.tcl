source $::env(FLOW_DIR)/common/cts_pre.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl

# STRIP CLOCK ROOTS
# The partitions block every horizontal layer up to M6, and the banks reach the north edge of the die. A tree
# buffer that the builder places over a partition is moved to its nearest edge, where it can land on the die edge
# with no row, and a buffer in the spine that drives the ingress strip is routed around the expander through the
# south strip (about 200 ps at SS). So the ingress strip, the banks' clock pins and the egress strip each get a
# root buffer of their own at their foot in the south strip, and their trees stay inside the strip or the spine.
set block [ord::get_db_block]
set expander_box [[lindex [macro_instances cpa_expander] 0] getBBox]
set bank_x1 0
foreach bank [macro_instances cpa_bank] { set bank_x1 [expr {max($bank_x1, [[$bank getBBox] xMax])}] }
set strip_y0 [$expander_box yMin]
set root_y [expr {$strip_y0 - 4 * [ord::microns_to_dbu [row_height]]}]
set bank_x0 [[[lindex [macro_instances cpa_bank] 0] getBBox] xMin]
set spine_x [expr {([$expander_box xMax] + $bank_x0) / 2}]

proc strip_of {iterm} {
  upvar expander_box expander_box bank_x1 bank_x1 strip_y0 strip_y0
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "cpa_bank"} { return spine }
  lassign [$inst getLocation] x y
  if {$y < $strip_y0} { return "" }
  if {$x < [$expander_box xMin]} { return ingress }
  if {$x >= $bank_x1} { return egress }
  return ""
}

set root_x [dict create ingress [ord::microns_to_dbu 0.54] spine $spine_x egress [expr {$bank_x1 + [ord::microns_to_dbu 1.08]}]]
foreach clock {clk_core clk_ahb} {
  set net [[$block findBTerm $clock] getNet]
  set sinks [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set strip [strip_of $iterm]
    if {$strip ne ""} { dict lappend sinks $strip $iterm }
  }
  dict for {strip iterms} $sinks {
    set name ${strip}_root_$clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
    set root_net [odb::dbNet_create $block $name]
    $root_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
    foreach iterm $iterms { $iterm connect $root_net }
    $buffer setLocation [dict get $root_x $strip] $root_y
    $buffer setPlacementStatus PLACED
    puts "cts: $strip root for $clock drives [llength $iterms] sinks"
  }
}
global_connect
