# Timing view of the routed partition for the one corner in CORNERS, and its LEF abstract. The SDC is read
# without the driving cell on the inputs, which write_timing_model would otherwise add to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set sdc_mode view
source $::env(FLOW_SDC)
# A view from before routing, for a trial of the top only, takes placement parasitics and, before the tree,
# ideal clocks.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if {![string match {[123]_*} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# The top adds its own tree ahead of the partition's clock pin.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

# EARLY CLOCK-TO-OUTPUT
# write_timing_model gives every arc the late arrival, from the pins' largest capacitances and slews, while the
# top reads the fast view for hold. At l2_data[7] of the first D0 bank the early arrival at FF came 9 ps before
# the late one, and flat timing read hold into the top's register behind it 7 ps worse than the top had through
# the view (run 061). In the fast view each output's clock-to-output tables therefore drop by the output's gap
# between late and early arrival, measured without derates, since the top applies its own.
if {$corner eq "fast"} {
  unset_timing_derate
  set gaps [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach path_delay {max min} {
        set paths [find_timing_paths -from [all_clocks] -${edge}_to $port -path_delay $path_delay]
        if {[llength $paths]} {
          lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set gaps [get_full_name $port] $edge [expr {max(0.0, [lindex $arrivals 0] - [lindex $arrivals 1])}]
      }
    }
  }

  set file $out/$::env(DESIGN_NAME)_$corner.lib
  set handle [open $file r]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set clocked 0
  set table ""
  set lowered 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$clocked && [dict exists $gaps $pin] && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set gap [dict get $gaps $pin [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] - $gap}]]
      }
      set line "$head[join $values ,]$tail"
      incr lowered
    }
    lappend result $line
  }
  if {$lowered == 0 && [dict size $gaps]} {
    error "views: no clock-to-output table of $file was lowered"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  set largest 0.0
  dict for {name edges} $gaps {
    dict for {edge gap} $edges { set largest [expr {max($largest, $gap)}] }
  }
  puts [format "views: %d clock-to-output tables lowered by the early arrival, largest gap %.1f ps" $lowered $largest]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}

# MEAN CLOCK ARRIVAL
# The top's ECO balances its own registers to the mean clock arrival over every register of the hierarchy, which
# the Liberty view doesn't carry: for each clock, the partition's register count and their mean latency from its
# clock port, in ps, at a port slew of 20 ps and of 80 ps, between which the ECO interpolates by the slew that its
# tree gives the pin.
set handle [open $out/$::env(DESIGN_NAME)_$corner.arrival w]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set line [get_name $clock]
  foreach slew {20 80} {
    set_input_transition $slew [get_ports [get_full_name $source]]
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      error "views: no single mean clock arrival for $name at $corner"
    }
    append line [format " %d %.1f %.3f" [dict size $pins] $slew [expr {[lindex [dict values $means] 0] * 1e12}]]
  }
  puts $handle $line
}
close $handle
