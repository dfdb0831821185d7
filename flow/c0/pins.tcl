# Signal pins of C0 where B0 has them (C0_PIN_LIST, from flow/c0/pin_list.tcl), fixed ahead of the pin placer,
# which then leaves them. The placer spreads a group of pins by the cells that it sees, and C0's first build
# moved 264 of the expander's pins from B0's places.
set pin_block [ord::get_db_block]
set pin_tech [[ord::get_db] getTech]
set pin_shapes [dict create]
set pin_handle [open $::env(C0_PIN_LIST)]
while {[gets $pin_handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6} { error "c0 pins: can't read '$line' in $::env(C0_PIN_LIST)" }
  dict lappend pin_shapes [lindex $line 0] [lrange $line 1 end]
}
close $pin_handle

foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $pin_shapes $name]} { error "c0 pins: $name is not in $::env(C0_PIN_LIST)" }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer_name x_min y_min x_max y_max
    set layer [$pin_tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "c0 pins: no layer $layer_name for $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
  }
  dict unset pin_shapes $name
}
# Listed ports that the RTL has since dropped (C0_PIN_GONE) leave their places empty. Each must be in the list.
set pin_gone [expr {[info exists ::env(C0_PIN_GONE)] ? $::env(C0_PIN_GONE) : ""}]
foreach name $pin_gone {
  if {![dict exists $pin_shapes $name]} { error "c0 pins: $name is named gone but is not a listed port left over" }
  dict unset pin_shapes $name
}
if {[dict size $pin_shapes]} {
  error "c0 pins: [dict size $pin_shapes] listed ports are not in the design, [lindex [dict keys $pin_shapes] 0] first"
}
puts "c0 pins: every signal pin placed and fixed from $::env(C0_PIN_LIST), [llength $pin_gone] listed ports gone"
