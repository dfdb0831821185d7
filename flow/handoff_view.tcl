source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# TIMING VIEW
# The driving cell stays off the inputs, because write_timing_model would add it to every arc. The partitions'
# SDC leaves it out in the view mode, but the top's sets it in every mode, so the command does nothing here.
proc set_driving_cell {args} {}
set sdc_mode view
source $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The chip's tree comes ahead of the clock pins.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set written $::env(HANDOFF_OUT).sta
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $written

# SUPPLIES
# write_timing_model gives VDD and VSS as plain inputs. flow/handoff_liberty_supplies.py makes them pg_pin groups at
# the voltage of the kit's Liberty files of this corner and relates every signal pin to them.
set kit {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[string match asap7sc7p5t_* [file tail $library]]} { set kit $library; break }
}
if {$kit eq {}} { error "no kit Liberty file among the $corner corner's files" }
puts [exec python3 $::env(FLOW_DIR)/handoff_liberty_supplies.py $kit $written $::env(HANDOFF_OUT) 2>@1]
file delete $written
