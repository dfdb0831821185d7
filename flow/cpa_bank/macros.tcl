source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height

# CONFLICT RAM
# Flush to the south edge behind a 10.8 um channel for the input FIFO at the sample pins, mirrored so that its
# pins face the conflict queue and the lookup to the east. Further east it would split the lookup, and the
# router then carried the lookup's own nets over the RAM on M6.
set conflict [macro_instances fakeregfile_64x64]
place_on_grid $conflict 10.8 0 MY

# OPERAND RAM
# Middle of the bank, mirrored so that its pins face the combine unit to the east. The 19 um beside it in y
# cannot hold two 10 um channels, and 16.8 um is no whole number of rows, so it sits on the south edge too.
set operand [macro_instances fakeregfile_32x46]
lassign [macro_size $operand] macro_width macro_height
place_on_grid $operand [expr {$width / 2.0 - $macro_width / 2.0}] 0 MY
