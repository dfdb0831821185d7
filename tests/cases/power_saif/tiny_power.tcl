set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] { read_liberty $file }
read_verilog $::env(TINY_NETLIST)
link_design tiny_power

# FLOORPLAN AND PLACEMENT
initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_io
detailed_placement

# PARASITICS
# Estimated from the placement, since the case is not routed.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TINY_OUT).spef
write_db $::env(TINY_OUT).odb
