set level $::env(LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# LISTED MISSES
# LISTED_MISSES names the targets that the level is known to miss (the Makefile gives the reason). Such a target's
# failure is printed as MISS and does not fail the check, and a listed target that is met fails it, so that the
# list stays true.
set listed_misses [expr {[info exists ::env(LISTED_MISSES)] ? $::env(LISTED_MISSES) : {}}]

proc judge {target met message} {
  global listed_misses
  set listed [expr {$target in $listed_misses}]
  if {$met && $listed} {
    fail "$message, but $target is a listed miss: take it off the list"
  } elseif {$met} {
    pass $message
  } elseif {$listed} {
    puts "MISS $message (listed miss)"
  } else {
    fail $message
  }
}

# TARGETS
set targets {
  cpa_bank     {utilization 54 chains 8 top_layer M6 east {l2_*}}
  cpa_expander {utilization 52 chains 8 top_layer M6 east {smp*}}
}
if {![dict exists $targets $level]} {
  error "no floorplan targets for level $level"
}
set target [dict get $targets $level]

if {![file exists $::env(ODB)]} {
  error "placed database $::env(ODB) not found"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# ROUTING LAYERS
set config [read [open $::env(FLOW_CONFIG)]]
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> layer]} {
  if {$layer eq [dict get $target top_layer]} {
    pass "top routing layer $layer"
  } else {
    fail "top routing layer $layer, expected [dict get $target top_layer]"
  }
} else {
  fail "MAX_ROUTING_LAYER not set in $::env(FLOW_CONFIG)"
}

# MACROS
# Each macro keeps R0 or MY, sits on the row grid, and abuts an edge or another macro or keeps 10 um from both.
# Macros stand on a 2.16 um grid (rows and M4 tracks), so a gap under one grid step counts as abutting: the
# row halo leaves no row in it.
set abut_gap 2.16
set row [lindex [$block getRows] 0]
set site_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set row_origin_y [lindex [$row getOrigin] 1]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro in the block"
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name orientation $orient, expected R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {([$box yMin] - $row_origin_y) % $site_height != 0} {
    fail "$name is off the row grid (y [expr {[$box yMin] / double($dbu)}])"
  }
  foreach {side gap} [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
    if {$gap < 0} {
      fail "$name lies outside the die on the $side"
    }
  }
  set box_gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$obox xMax]) - max([$box xMin], [$obox xMin])}]
    set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "$name overlaps [$other getName]"
    }
    if {$overlap_y > 0} {
      lappend box_gaps [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
    }
    if {$overlap_x > 0} {
      lappend box_gaps [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    }
  }
  set abuts 0
  set narrow {}
  foreach gap $box_gaps {
    set um [expr {$gap / double($dbu)}]
    if {$um >= 0 && $um < $abut_gap} {
      set abuts 1
    } elseif {$um >= 0 && $um < 10.0} {
      lappend narrow [format %.2f $um]
    }
  }
  if {!$abuts && [llength $narrow]} {
    fail "$name abuts no edge or macro and leaves channels of $narrow um"
  }
}
pass "[llength $macros] macros checked"

# UTILIZATION
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set planned [dict get $target utilization]
set text "utilization [format %.1f $utilization]% against a start of $planned% (allowed $planned-3 to $planned+8)"
judge utilization [expr {$utilization >= $planned - 3.0 && $utilization <= $planned + 8.0}] $text

# PIN SIDES
set east_patterns [dict get $target east]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set tolerance $dbu
  if {[$box xMin] <= [$die xMin] + $tolerance} {
    set side west
  } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
    set side east
  } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
    set side south
  } else {
    set side north
  }
  set wanted_east 0
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set wanted_east 1
    }
  }
  if {$wanted_east && $side ne "east"} {
    fail "port $name is on the $side edge, expected east"
  } elseif {!$wanted_east && $side ni {west south}} {
    fail "port $name is on the $side edge, expected west or south"
  }
  if {$side in {west east} && $layer ne "M4"} {
    fail "port $name is on $layer, expected M4 on the $side edge"
  }
  if {$side eq "south" && $layer ne "M5"} {
    fail "port $name is on $layer, expected M5 on the south edge"
  }
}
pass "pin sides of [llength [$block getBTerms]] ports checked"

# CLOCK GATES AND SCAN
# Unused spare cells (spare_<N>_*) are counted apart: their flops are in no chain until a metal change takes them.
source [file join [file dirname [info script]] c0/spare_kind.tcl]
set gates 0
set scan_flops 0
set spare_cells 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[spare_kind $inst] in {spare spare_tie}} {
    incr spare_cells
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {$gates == 0} {
  fail "no clock gate in the block"
}
foreach name $plain_flops {
  if {![regexp {sync.*stage[12]_q} $name]} {
    fail "flop $name is not a scan flop"
  }
}
pass "$gates clock gates, $scan_flops scan flops, [llength $plain_flops] synchronizer flops, $spare_cells unused spare cells apart"

# Each chain is traced from its scan_in port to its scan_out port. From each net the search looks through
# buffers and inverters, up to eight deep, for the next SI pin or the chain's output port. Placement repair
# buffered the wire from the last flop of the bank's chain 7 to its port with five (D0 with the replay join).
proc next_link {net out_port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 9} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return [list none {}]
}

set chains [dict get $target chains]
set chain_flops 0
for {set index 0} {$index < $chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no connected port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set seen {}
  while {1} {
    lassign [next_link $net "scan_out\[$index\]"] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "none" || [dict exists $seen $object]} {
      break
    }
    dict set seen $object 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] (traced $length flops)"
  } elseif {$length > 512} {
    fail "chain $index holds $length flops, over 512"
  } else {
    pass "chain $index holds $length flops"
  }
  incr chain_flops $length
}
if {$chain_flops != $scan_flops} {
  fail "chains hold $chain_flops flops of $scan_flops scan flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
