source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height

# CONFLICT RAM
# West third, flush to the south edge, pins west toward lookup. The rows above it carry the lookup's north half.
set conflict [macro_instances fakeregfile_64x64]
lassign [macro_size $conflict] macro_width macro_height
place_on_grid $conflict [expr {$width / 3.0 - $macro_width}] 0 R0

# OPERAND RAM
# Middle of the bank, mirrored so that its pins face the combine unit to the east. The 19 um beside it in y
# cannot hold two 10 um channels, and 16.8 um is no whole number of rows, so it sits on the south edge too.
set operand [macro_instances fakeregfile_32x46]
lassign [macro_size $operand] macro_width macro_height
place_on_grid $operand [expr {$width / 2.0 - $macro_width / 2.0}] 0 MY
