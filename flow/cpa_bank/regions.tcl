source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/regions.tcl

# LOOP FENCES
# West to east: the input FIFO and conflict queue around the conflict RAM, then the pending table with its
# lookup and allocation over the full height, then the drain (north) and the FP32 accumulate (south) against the
# table's east edge, where they close the drain-to-allocate and add loops. The fill leaves room for resizing.
# The table itself is not fenced. Unfenced, 90% of its cells fill their box at the bank's own utilization
# (run 006). Fenced at 60%, its broadcast nets left 38 pins over the slew limit after routing (run 010).
set fill 0.60
set core [[ord::get_db_block] getCoreArea]
set y0 [ord::dbu_to_microns [$core yMin]]
set y1 [ord::dbu_to_microns [$core yMax]]
set middle [snap [expr {($y0 + $y1) / 2.0}] [row_height]]

set west_area [cells_area [concat [unit_cells u_input/*] [unit_cells u_conflict/*]]]
set lookup_x0 [width_for $west_area $fill 0 $y0 $y1]
set lookup_area [cells_area [unit_cells u_lookup/*]]
set lookup_x1 [expr {$lookup_x0 + [width_for $lookup_area $fill $lookup_x0 $y0 $y1]}]

set drain_area [cells_area [unit_cells u_drain/*]]
set drain_x1 [expr {$lookup_x1 + [width_for $drain_area $fill $lookup_x1 $middle $y1]}]
loop_fence drain u_drain/* [list [list $lookup_x1 $middle $drain_x1 $y1]]

set add_area [cells_area [unit_cells u_combine/u_accumulate/*]]
set add_x1 [expr {$lookup_x1 + [width_for $add_area $fill $lookup_x1 $y0 $middle]}]
loop_fence fp32_add u_combine/u_accumulate/* [list [list $lookup_x1 $y0 $add_x1 $middle]]
