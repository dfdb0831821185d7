source $::env(FLOW_DIR)/common/floorplan.tcl

set south_strip 12.96
set ingress_strip 6.48
set spine 11.61

# EXPANDER
# Along the west edge above the south strip, behind the ingress strip.
set expander [macro_instances cpa_expander]
lassign [macro_size $expander] expander_width expander_height
place_on_grid $expander $ingress_strip $south_strip R0

# BANKS
# Stacked east of the spine, bank k level with the expander's lane k and its footprint queue.
set bank_x [expr {$ingress_strip + $expander_width + $spine}]
foreach bank {0 1 2 3} {
  set inst [macro_instances_matching cpa_bank "u_bank_$bank"]
  lassign [macro_size $inst] bank_width bank_height
  place_on_grid $inst $bank_x [expr {$south_strip + $bank * $bank_height}] R0
}

# The partitions' pins are on M4 and M5, so their origins must fall on both pitches as well as the site grid.
foreach inst [concat [macro_instances cpa_expander] [macro_instances cpa_bank]] {
  lassign [$inst getLocation] x y
  if {$x % [ord::microns_to_dbu 0.432] || $y % [ord::microns_to_dbu 2.16]} {
    error "[$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] is off the partition grid"
  }
}

# SPINE
# The spine carries the lane-to-bank wires, their repeaters and the partitions' clock buffers. A soft blockage
# keeps global placement from filling it with south-strip logic; it is lifted before legalization.
set expander_box [$expander getBBox]
set spine_box [odb::dbBlockage_create [ord::get_db_block] [$expander_box xMax] [$expander_box yMin] \
  [ord::microns_to_dbu $bank_x] [$expander_box yMax]]
$spine_box setSoft
puts [format "spine blockage %.3f to %.3f um" [ord::dbu_to_microns [$expander_box xMax]] $bank_x]
