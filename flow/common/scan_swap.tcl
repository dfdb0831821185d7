# Every plain rising-edge flop becomes a mux-scan SDFH of the same drive and Vt, except the first stage of each
# cpa_sync. The asynchronous-clear reset synchronizer stages (DFFASRHQN) have no scan twin and stay as they are.
# ASAP7 has SDFH only with QN, which the synthesized DFFHQN flops already use, so the logic needs no change.

set block [ord::get_db_block]
set db [ord::get_db]

set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "no scan_en port" }
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
      error "flop [$inst getName] of type $master_name has no scan twin in this flow"
    }
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|/)stage1_q(\[[0-9]+\])?[^/]*$} $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is unconnected" }
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "scan: kept $name" }
