# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The strips take the partitions' own scheme: M1 and M2 followpins, M5 and M6 straps at 5.4 um. Over the whole die,
# M7 straps every 5.4 um join the partitions' M6 pins and the strips' M6 straps, and M8 straps every 10.8 um
# carry the supply pins that the chip grid above feeds. Each partition draws its current through the M7 straps
# over it: at 10.8 and 21.6 um the drop reached 2.15% (VDD) and 2.21% (VSS) in run 019, against 2%; a scratch
# estimate of the partitions' load alone on this grid gave 0.90%.
define_pdn_grid -name top -voltage_domains CORE -pins M8
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.48 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# PARTITIONS
# Each partition brings its grid to M6 pins, which the top's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cpa_bank cpa_expander} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
