source $::env(FLOW_DIR)/common/floorplan.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Followpins on M1 and M2, then M5 and M6 straps at 5.4 um (20 rows). At that pitch every macro, the narrowest
# being 6.08 um wide, has at least one VDD and one VSS strap across its M4 supply pins. M6 carries the block pins.
# The M5 straps stop at the core, because the south pins are on M5 and the pin placer does not see the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Every macro keeps R0 or MY, so its M4 supply pins run east-west under the M5 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
if {![llength $macro_masters]} { error "no macro found for the macro grid" }
# The core straps cross a RAM only once or twice, which left the operand RAM at 3.2% of static drop. Straps at
# 1.08 um over each RAM feed its M4 supply pins along their whole length.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

