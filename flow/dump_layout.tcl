read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(ODB) holds no block" }
set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "die [$block getName] [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES
# Blocks are the SRAMs in a partition and the partitions at the top. Backslashes of escaped names are dropped.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set name [string map {"\\" ""} [$inst getName]]
  puts $out "$kind $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PORTS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# SUPPLY STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $out "strap [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# BLOCK SUPPLY PINS
# getGeometries gives the pin shapes of the block's abstract where the instance is placed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? [[$iterm getMTerm] getName] : [[$iterm getNet] getName]}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $out "block_pin $name $net [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# NET WIRES
# NETS names a file of nets, one a line, whose routed segments are also written. Vias are left out.
if {[info exists ::env(NETS)]} {
  set list [open $::env(NETS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  if {![llength $names]} {
    error "$::env(NETS) names no net"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} {
      error "$::env(ODB) has no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net $name has no routed wire"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        puts $out "wire [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $out
