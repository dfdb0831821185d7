# PROCEDURES SHARED BY THE ECOS
# Read by the A0 ECO (flow/common/eco.tcl) and the B0 ECO (flow/b0/eco.tcl), which both edit a routed database.

# PARASITICS AND REPORTS
# Placement estimates for every net, then the extracted wires of each net that the SPEF holds, at every corner.
proc eco_read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slacks, total negative slacks, slew and capacitance violators, and the worst setup paths (three) and hold
# paths (hold_paths) of each corner, under a heading "label: tag".
proc eco_report_state {label tag hold_paths} {
  puts "$label: $tag"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
  foreach corner $::env(CORNERS) {
    puts "$label: $tag, corner $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count $hold_paths -format end
  }
}

# PLACEMENT
# An instance's master, origin and orientation.
proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The state of every instance of the block, by name.
proc eco_instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [instance_state $inst]
  }
  return $state
}

# Legalisation in which only new and changed cells move: every instance whose state is still that of
# before_insts is held where it was routed.
proc eco_legalize {block before_insts} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# NETS TO ROUTE AGAIN
# A net's pins, sorted, so that the nets that an edit touches are found afterwards by comparison alone.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The pins of every signal net of the block, by name.
proc eco_net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

# The signal nets to route again: those whose pins differ from before_nets, and those with a pin on an instance
# named in changed_insts (new, resized or moved).
proc eco_dirty_nets {block before_nets changed_insts} {
  set dirty_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty} {
      lappend dirty_nets $net
    }
  }
  return $dirty_nets
}

# CELL MASTERS
# A name reads as function, strength, fast flag and threshold suffix: BUFx2_ASAP7_75t_R is BUF, 2.0, no fast flag,
# _ASAP7_75t_R; BUFx12f_ASAP7_75t_L is BUF, 12.0, f, _ASAP7_75t_L.
proc drive_strength {master} {
  if {![regexp {^(.+)x([0-9]+)(p([0-9]+))?(f?)(_ASAP7_75t_[A-Z]+)$} $master -> function whole - fraction fast suffix]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  return [list $function $strength $fast $suffix]
}
# The next stronger master of the same function and threshold that the loaded libraries hold and the flow may
# use, or "" if there is none.
proc stronger_master {master} {
  set this [drive_strength $master]
  if {$this eq ""} { return "" }
  lassign $this function strength - suffix
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set that [drive_strength $name]
      if {$that eq ""} continue
      lassign $that other_function other_strength - other_suffix
      if {$other_function ne $function || $other_suffix ne $suffix || $other_strength <= $strength} continue
      if {[llength [get_lib_cells -quiet */$name]] == 0} continue
      if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} continue
      if {$other_strength < $best_strength} {
        set best $name
        set best_strength $other_strength
      }
    }
  }
  return $best
}

