# A comparison that can't be made exits with 2, and one that finds a difference outside the listed nets with 1.
proc cannot_run {reason} {
  puts "WIRES FAIL cannot run: $reason"
  exit 2
}

# A DEF is read with the LEFs in COMPARE_LEFS, the tech LEF first, or in an ORFS session with the flow's own.
proc lef_files {} {
  if {[info exists ::env(COMPARE_LEFS)] && $::env(COMPARE_LEFS) ne ""} { return $::env(COMPARE_LEFS) }
  if {![info exists ::env(TECH_LEF)]} { cannot_run "a DEF needs COMPARE_LEFS or the ORFS LEF variables" }
  set files [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} { lappend files {*}$::env(ADDITIONAL_LEFS) }
  return $files
}

proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { cannot_run "$variable is not set" }
  set path $::env($variable)
  if {![file isfile $path] || ![file readable $path]} { cannot_run "$path not found" }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef [lef_files] {
      if {![file readable $lef]} { cannot_run "$lef not found" }
      if {[catch {odb::read_lef $db $lef} message]} { cannot_run "$lef can't be read: $message" }
    }
    if {[catch {odb::read_def [$db getTech] $path} message]} { cannot_run "$path can't be read: $message" }
  } elseif {[catch {odb::read_db $db $path} message]} {
    cannot_run "$path can't be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { cannot_run "$path holds no design" }
  return [$chip getBlock]
}

set before [open_block BEFORE]
set after [open_block AFTER]
if {[$before getName] ne [$after getName]} { cannot_run "the layouts hold [$before getName] and [$after getName]" }

# The nets that ROUTE_NETS names may differ.
set route_names [dict create]
if {[info exists ::env(ROUTE_NETS)] && $::env(ROUTE_NETS) ne ""} {
  if {![file readable $::env(ROUTE_NETS)]} { cannot_run "$::env(ROUTE_NETS) not found" }
  set source [open $::env(ROUTE_NETS)]
  foreach line [split [read $source] \n] {
    set name [string trim [regsub {#.*$} $line ""]]
    if {$name ne ""} { dict set route_names $name 1 }
  }
  close $source
}

set failures 0
proc report {item status detail {allowed 0}} {
  puts [string trimright "WIRES $item $status $detail"]
  if {$status ni {same recoded} && !$allowed} { incr ::failures }
}

# SHAPES
# A wire or via shape as text: "LAYER x1 y1 x2 y2", or "via NAME x y" at the via's origin. Layer shapes expand
# each via into its boxes on the cut and metal layers.
set via_boxes [dict create]
proc via_layer_shapes {via x y} {
  if {![dict exists $::via_boxes $via]} {
    dict set ::via_boxes $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  lmap box [dict get $::via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }
}

proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lappend shapes [list via $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc shape_text {shapes} {
  lsort [lmap shape $shapes {
    expr {[lindex $shape 0] eq "via" ? "via [[lindex $shape 1] getName] [lrange $shape 2 end]" : $shape}
  }]
}

proc layer_shapes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lappend boxes {*}[via_layer_shapes {*}[lrange $shape 1 end]]
    } else {
      lappend boxes $shape
    }
  }
  return $boxes
}

# Shapes of differing nets go into a count a layer, less for the first layout and more for the second, so that
# a shape that only changed its net cancels out.
set layer_counts [dict create]
proc count_layers {shapes step} {
  foreach box [layer_shapes $shapes] {
    set layer [lindex $box 0]
    set key [lrange $box 1 end]
    set count [expr {[dict exists $::layer_counts $layer $key] ? [dict get $::layer_counts $layer $key] : 0}]
    dict set ::layer_counts $layer $key [expr {$count + $step}]
  }
}

# The encoding of a wire, opcode and operand of each entry, for the byte-for-byte comparison.
proc wire_code {wire} {
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

# The encodings compare only where both layouts number layers, tech vias and block vias alike.
proc numbering {block} {
  set tech [[$block getDataBase] getTech]
  list [lmap layer [$tech getLayers] { $layer getName }] [lmap via [$tech getVias] { $via getName }] \
    [lmap via [$block getVias] { $via getName }]
}
set same_numbering [expr {[numbering $before] eq [numbering $after]}]

# SIGNAL NETS
proc signal_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set found [$net getName] [$net getWire]
  }
  return $found
}
set before_wires [signal_nets $before]
set after_wires [signal_nets $after]
set compared 0
set identical 0
set differing 0
set held_differing 0
foreach name [lsort [dict keys [dict merge $before_wires $after_wires]]] {
  incr compared
  set listed [dict exists $route_names $name]
  set tag [expr {$listed ? "listed" : "held"}]
  set was [expr {[dict exists $before_wires $name] ? [dict get $before_wires $name] : ""}]
  set now [expr {[dict exists $after_wires $name] ? [dict get $after_wires $name] : ""}]
  if {$was ne "" && $now ne "" && $same_numbering && [wire_code $was] eq [wire_code $now]} {
    incr identical
    continue
  }
  set was_shapes [expr {$was eq "" ? {} : [wire_shapes $was]}]
  set now_shapes [expr {$now eq "" ? {} : [wire_shapes $now]}]
  set was_text [shape_text $was_shapes]
  set now_text [shape_text $now_shapes]
  if {$was_text eq $now_text} {
    report "net $name" recoded "$tag [llength $now_text] shapes"
    continue
  }
  incr differing
  if {!$listed} { incr held_differing }
  count_layers $was_shapes -1
  count_layers $now_shapes 1
  set was_set [dict create]
  foreach shape $was_text { dict incr was_set $shape }
  set now_set [dict create]
  foreach shape $now_text { dict incr now_set $shape }
  set gone [llength [lmap shape $was_text { if {[dict exists $now_set $shape]} continue; set shape }]]
  set new [llength [lmap shape $now_text { if {[dict exists $was_set $shape]} continue; set shape }]]
  set status [expr {$was eq "" ? "added" : ($now eq "" ? "removed" : "differs")}]
  report "net $name" $status "$tag gone $gone new $new" $listed
}

# SPECIAL NETS
proc special_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { dict set found [$net getName] [special_shapes $net] }
  }
  return $found
}
set before_special [special_nets $before]
set after_special [special_nets $after]
set special_differing {}
foreach name [lsort [dict keys [dict merge $before_special $after_special]]] {
  set was [expr {[dict exists $before_special $name] ? [dict get $before_special $name] : {}}]
  set now [expr {[dict exists $after_special $name] ? [dict get $after_special $name] : {}}]
  if {[shape_text $was] eq [shape_text $now]} continue
  lappend special_differing $name
  count_layers $was -1
  count_layers $now 1
}
if {[llength $special_differing]} {
  report special_nets differs $special_differing
} else {
  report special_nets same "[dict size $after_special] nets"
}

# METAL FILL
proc fill_shapes {block} {
  lsort [lmap fill [$block getFills] {
    set box [$fill getRect]
    list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
set was [fill_shapes $before]
set now [fill_shapes $after]
if {$was ne $now} {
  count_layers $was -1
  count_layers $now 1
  report metal_fill differs "[llength $was] shapes before, [llength $now] after"
} else {
  report metal_fill same "[llength $now] shapes"
}

# LAYERS
set changed_layers {}
set tech [[$after getDataBase] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  set gone 0
  set new 0
  if {[dict exists $layer_counts $name]} {
    dict for {key count} [dict get $layer_counts $name] {
      if {$count < 0} { incr gone [expr {-$count}] }
      if {$count > 0} { incr new $count }
    }
  }
  if {$gone || $new} {
    lappend changed_layers $name
    report "layer $name" changed "gone $gone new $new" 1
  } else {
    report "layer $name" same ""
  }
}

# COMPONENTS
# Every instance, fill and taps included, with its master, place, orientation and placement status.
proc components {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
set before_components [components $before]
set after_components [components $after]
set component_differences 0
foreach name [lsort [dict keys [dict merge $before_components $after_components]]] {
  set was [expr {[dict exists $before_components $name] ? [dict get $before_components $name] : "absent"}]
  set now [expr {[dict exists $after_components $name] ? [dict get $after_components $name] : "absent"}]
  if {$was eq $now} continue
  report "component $name" differs "was $was, is $now"
  incr component_differences
}
set fill_cells 0
foreach inst [$after getInsts] {
  if {[[$inst getMaster] isFiller] || [string match DECAP* [[$inst getMaster] getName]]} { incr fill_cells }
}
if {$component_differences} {
  report components differs "$component_differences of [dict size $after_components]" 1
} else {
  report components same "[dict size $after_components] instances, $fill_cells fill and decap"
}

# PINS
proc pins {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set shapes [list [$bterm getIoType] [$bterm getSigType]]
    foreach bpin [$bterm getBPins] {
      lappend shapes [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$bterm getName] $shapes
  }
  return $found
}
set before_pins [pins $before]
set after_pins [pins $after]
set pin_differences {}
foreach name [lsort [dict keys [dict merge $before_pins $after_pins]]] {
  set was [expr {[dict exists $before_pins $name] ? [dict get $before_pins $name] : "absent"}]
  set now [expr {[dict exists $after_pins $name] ? [dict get $after_pins $name] : "absent"}]
  if {$was ne $now} { lappend pin_differences $name }
}
if {[llength $pin_differences]} {
  report pins differs $pin_differences
} else {
  report pins same "[dict size $after_pins] pins"
}

# OUTLINE
# Die, core and rows.
proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set rows [lmap row [$block getRows] {
    list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] \
      [$row getSpacing] [$row getDirection]
  }]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax] $rows
}
set was [outline $before]
set now [outline $after]
if {$was ne $now} {
  report outline differs "die and core were [lrange $was 0 7], are [lrange $now 0 7]"
} else {
  report outline same "die [lrange $now 0 3], [llength [lindex $now 8]] rows"
}

# SUMMARY
puts "WIRES summary nets $compared byte_identical $identical differing $differing held_differing $held_differing\
  layers_changed [expr {[llength $changed_layers] ? [join $changed_layers ,] : "none"}]"
if {!$same_numbering} {
  puts "WIRES note the layouts number layers or vias differently, so only shapes were compared"
}
if {$failures} {
  puts "WIRES FAIL $failures differences outside the listed nets"
  exit 1
}
puts "WIRES PASS"
