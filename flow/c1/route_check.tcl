# Placement, antenna and open-net checks on the database that eco_route.tcl wrote (C1_ROUTED_ODB). A session of
# its own, since reading a second design into the routing session crashed it.
if {![info exists ::env(C1_ROUTED_ODB)] || ![file readable $::env(C1_ROUTED_ODB)]} {
  puts "C1 CHECK FAIL no routed database"
  exit 1
}
read_db $::env(C1_ROUTED_ODB)
set reports $::env(REPORTS_DIR)
file mkdir $reports

check_placement -verbose
puts "C1 CHECK PASS placement"

set antenna_nets [check_antennas -report_file $reports/c1_antennas.log]
if {$antenna_nets} {
  puts "C1 CHECK FAIL antennas on $antenna_nets nets, see $reports/c1_antennas.log"
  exit 1
}
puts "C1 CHECK PASS antennas"

if {![design_is_routed]} {
  puts "C1 CHECK FAIL nets left unrouted"
  exit 1
}
puts "C1 CHECK PASS routed"
