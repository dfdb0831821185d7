proc c1_fail {message} {
  puts "C1 ROUTE FAIL $message"
  exit 1
}

foreach variable {C1_EDITED_ODB C1_ROUTE_NETS C1_ROUTED_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { c1_fail "$variable is not set" }
}
set start [clock seconds]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# EDITED DATABASE
set edited_db [odb::dbDatabase_create]
if {![file readable $::env(C1_EDITED_ODB)]} { c1_fail "$::env(C1_EDITED_ODB) not found" }
if {[catch {odb::read_db $edited_db $::env(C1_EDITED_ODB)} message]} { c1_fail "$::env(C1_EDITED_ODB): $message" }
set edited [[$edited_db getChip] getBlock]

# NETS TO ROUTE
# One name a line. Blank lines and anything after # are skipped. A listed net that still has wires loses them.
if {![file readable $::env(C1_ROUTE_NETS)]} { c1_fail "$::env(C1_ROUTE_NETS) not found" }
set source [open $::env(C1_ROUTE_NETS)]
set route_names [dict create]
foreach line [split [read $source] \n] {
  set name [string trim [regsub {#.*$} $line ""]]
  if {$name eq ""} continue
  set net [$edited findNet $name]
  if {$net eq "NULL"} { c1_fail "listed net $name is not in the design" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { c1_fail "listed net $name is a supply or special net" }
  if {[$net getWire] ne "NULL"} {
    puts "c1: $name still had wires, which are destroyed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set route_names $name 1
}
close $source
if {![dict size $route_names]} { c1_fail "$::env(C1_ROUTE_NETS) names no net" }
puts "c1: [dict size $route_names] nets to route"

# Every net that is not listed is held as it is, so an unlisted net without wires would stay open.
set open_nets {}
set held_nets 0
foreach net [$edited getNets] {
  if {[$net isSpecial] || [dict exists $route_names [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    incr held_nets
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open_nets [$net getName]
}
if {[llength $open_nets]} { c1_fail "[llength $open_nets] nets have no wires and are not listed: [lrange $open_nets 0 9]" }

# SCRATCH DESIGN
# The detailed router, run on a routed database, rips up and moves wires of nets that it was not asked to
# route, clock trunks included, whatever their wire type or dont_touch. Routing therefore runs on a copy, in
# which every held net is a special net whose shapes are special wires, fixed for the router. The new wires are
# then copied into the edited database itself, where no held wire is ever rewritten.
# The copy is read from DEF. Read from the .odb, it keeps C0's guides and pin access points: the router stopped
# on the held nets' guides (DRT-0218), and with those cleared it crashed writing access points.
set patched_def $results/c1_patched.def
odb::write_def $edited $patched_def
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]

# HELD NETS
# Each shape of a held wire, with its patches, becomes a special wire or via of the same net. The shapes are
# checked against the edited database's own wire, so that the router sees exactly what is held.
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
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc shape_names {shapes} {
  lsort [lmap shape $shapes { lreplace $shape 0 1 {*}[expr {[lindex $shape 0] eq "via" ?
    [list via [[lindex $shape 1] getName]] : [list [[lindex $shape 0] getName]]}] }]
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  set kept [wire_shapes [[$edited findNet [$net getName]] getWire]]
  if {[shape_names $shapes] ne [shape_names $kept]} { c1_fail "held net [$net getName] changed in the DEF copy" }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    } else {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }
  incr held_shapes [llength $shapes]
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {$held != $held_nets} { c1_fail "the DEF copy holds wires of $held nets, the edited database of $held_nets" }
puts "c1: $held nets held, $held_shapes shapes"
puts "c1: scratch design ready after [expr {[clock seconds] - $start}] s"

# KEEPOUTS
# The router does not keep the corner spacing of M3 to a held wire, which it sees as a special wire. Where a new
# wire broke it, C1_KEEPOUTS lists boxes (layer, then x0 y0 x1 y1 in um) that the new wires must avoid: they
# are obstructions of the scratch design only.
if {[info exists ::env(C1_KEEPOUTS)] && $::env(C1_KEEPOUTS) ne ""} {
  if {![file readable $::env(C1_KEEPOUTS)]} { c1_fail "$::env(C1_KEEPOUTS) not found" }
  set source [open $::env(C1_KEEPOUTS)]
  foreach line [split [read $source] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 5} { c1_fail "keepout line not understood: $line" }
    lassign $line layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { c1_fail "keepout on unknown layer $layer_name" }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    puts "c1: keepout on $layer_name at $x0 $y0 $x1 $y1"
  }
  close $source
}

# ROUTING
# C1_TOP_LAYER can hold the new wires below the level's top layer, so that fewer masks change.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set top_layer [expr {[info exists ::env(C1_TOP_LAYER)] && $::env(C1_TOP_LAYER) ne "" ?
  $::env(C1_TOP_LAYER) : $::env(MAX_ROUTING_LAYER)}]
set scratch_tech [ord::get_db_tech]
set clock_bottom $::env(MIN_CLK_ROUTING_LAYER)
if {[[$scratch_tech findLayer $clock_bottom] getRoutingLevel] >= [[$scratch_tech findLayer $top_layer] getRoutingLevel]} {
  set clock_bottom $::env(MIN_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $clock_bottom-$top_layer
global_route -congestion_report_file $reports/c1_congestion.rpt -verbose

set route_args [list -output_drc $reports/c1_route_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
puts "c1: routed after [expr {[clock seconds] - $start}] s"

# The router must have left the held shapes alone, or the new wires were drawn against something else.
set held_after 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    incr held_after [llength [$swire getWires]]
  }
}
if {$held_after != $held_shapes} { c1_fail "the router changed held shapes ($held_shapes before, $held_after after)" }

# A violation against a held wire can only be mended by routing that net too: its name is printed for the list.
set drc_text ""
if {[file exists $reports/c1_route_drc.rpt]} {
  set drc_text [read [set drc [open $reports/c1_route_drc.rpt]]]
  close $drc
}
set violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$violations} {
  set blocking [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set name [string map {\\ ""} $name]
    if {![dict exists $route_names $name]} { dict set blocking $name 1 }
  }
  c1_fail "$violations routing violations left (held nets in them: [dict keys $blocking]), see $reports/c1_route_drc.rpt"
}

# SPLICE
# Each routed wire is copied into the edited database through the wire decoder and encoder, layers, vias and
# rules matched by name, and must come out with the same shapes.
set tech [$edited_db getTech]
proc target_rule {rule} {
  if {$rule eq "NULL"} { return NULL }
  set layer [$::tech findLayer [[$rule getLayer] getName]]
  set ndr [$rule getNonDefaultRule]
  set target [$::edited findNonDefaultRule [$ndr getName]]
  if {$target eq "NULL"} { set target [$::tech findNonDefaultRule [$ndr getName]] }
  if {$target eq "NULL"} { c1_fail "no rule [$ndr getName] in the edited database" }
  return [$target getLayerRule $layer]
}

proc copy_wire {source target_net} {
  set wire [odb::dbWire_create $target_net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set junctions [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [$::tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule NULL
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [target_rule [$decoder getRule]]
        }
        set arguments [expr {$rule eq "NULL" ? {} : [list $rule]}]
        if {$opcode == $::odb::dbWireDecoder_PATH} {
          $encoder newPath $layer $type {*}$arguments
          continue
        }
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
          $encoder newPath $junction $type {*}$arguments
        } elseif {$opcode == $::odb::dbWireDecoder_SHORT} {
          $encoder newPathShort $junction $layer $type {*}$arguments
        } else {
          $encoder newPathVirtualWire $junction $layer $type {*}$arguments
        }
      } \
      $::odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$::edited findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { c1_fail "no via [[$decoder getVia] getName] in the edited database" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$::tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $::odb::dbWireDecoder_RECT {
        # getRect has no Tcl binding: the four offsets are the data at the patch's index.
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} { $source getData [expr {$index + $offset}] }]
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set inst [$::edited findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$::edited findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        c1_fail "wire opcode $opcode of [$target_net getName] not handled"
      }
  }
  $encoder end
  return $wire
}

foreach name [dict keys $route_names] {
  set source [[$block findNet $name] getWire]
  if {$source eq "NULL"} { c1_fail "$name was not routed" }
  set wire [copy_wire $source [$edited findNet $name]]
  if {[shape_names [wire_shapes $source]] ne [shape_names [wire_shapes $wire]]} { c1_fail "$name changed in the copy" }
  puts "c1: $name routed, [llength [wire_shapes $wire]] shapes"
}

# OUTPUT
set routed_def [file rootname $::env(C1_ROUTED_ODB)].def
odb::write_db $edited_db $::env(C1_ROUTED_ODB)
odb::write_def $edited $routed_def
puts "c1: wrote $::env(C1_ROUTED_ODB) and $routed_def after [expr {[clock seconds] - $start}] s"
