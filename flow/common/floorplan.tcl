# Instances of one macro master, found in the database. A master that the netlist lacks is an error.
proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {![llength $found]} { error "no instance of $master in [[ord::get_db_block] getName]" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Site and row pitch of the core, in um.
proc site_width {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [ord::dbu_to_microns [[$row getSite] getWidth]]
}

proc row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [ord::dbu_to_microns [[$row getSite] getHeight]]
}

# Round down to a multiple of step.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro origins sit on the site grid in x, and in y on 2.16 um, the common multiple of the row height (0.27) and
# the M4 track pitch (0.048), so that the macro's M4 pins stay on track. place_macro would snap to the tracks
# alone and refuses a macro outside the core rows, such as one flush to the die edge.
proc macro_y_step {} {
  return 2.16
}

proc place_on_grid {inst x y orientation} {
  set x [snap $x [site_width]]
  set y [snap $y [macro_y_step]]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-50s %-20s %8.3f %8.3f %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orientation]
}

# Names of the ports that match any of the patterns. A pattern that matches nothing is an error.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} { error "no port matches $pattern" }
    foreach port $matched { lappend names [get_full_name $port] }
  }
  return $names
}

# The one instance of a macro master whose name matches pattern.
proc macro_instances_matching {master pattern} {
  set found {}
  foreach inst [macro_instances $master] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
  return [lindex $found 0]
}
