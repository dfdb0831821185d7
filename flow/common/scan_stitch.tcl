# Chains are cut from the placed flops of one clock: slices along the outline's long side, one a chain, then a
# serpentine through bands of ten rows inside each slice. SCAN_CHAINS lists clock:first-last scan port indices.

set block [ord::get_db_block]
set max_chain_length 512
set band_height 2.7

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set die [$block getDieArea]
set long_axis [expr {[$die dx] >= [$die dy] ? 0 : 1}]
set short_axis [expr {1 - $long_axis}]

# Remove a net that only a tie cell drives, through the buffers that synthesis put behind the tie.
proc release_tie {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      release_tie $input
    } else {
      error "a scan output was driven by [$inst getName] ($master)"
    }
  }
  odb::dbNet_destroy $net
}

# SCAN FLOPS BY CLOCK
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set unchained [$inst getName] $inst }
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([A-Za-z_0-9]+):([0-9]+)-([0-9]+)$} $entry -> clock first last]} {
    error "SCAN_CHAINS entry $entry is not clock:first-last"
  }
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $register] getName]
    if {[dict exists $unchained $name]} {
      lappend flops [dict get $unchained $name]
      dict unset unchained $name
    }
  }
  set count [expr {$last - $first + 1}]
  if {[llength $flops] < $count} { error "$clock has [llength $flops] scan flops for $count chains" }

  # SLICES
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [location $a] $axis]
    set pb [lindex [location $b] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : [string compare [$a getName] [$b getName]])}
  }} $long_axis] $flops]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set begin [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $sorted $begin $end]
    if {[llength $slice] > $max_chain_length} {
      error "chain [expr {$first + $chain}] would hold [llength $slice] flops, over $max_chain_length"
    }

    # SERPENTINE
    set bands {}
    foreach inst $slice {
      set band [expr {int([lindex [location $inst] $short_axis] / $band_height)}]
      dict lappend bands $band $inst
    }
    set ordered {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -command [list apply {{axis a b} {
        set pa [lindex [location $a] $axis]
        set pb [lindex [location $b] $axis]
        expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : [string compare [$a getName] [$b getName]])}
      }} $long_axis] [dict get $bands $band]]
      if {!$forward} { set row [lreverse $row] }
      lappend ordered {*}$row
      set forward [expr {!$forward}]
    }
    lappend chains [expr {$first + $chain}] $ordered
  }
}
if {[dict size $unchained]} {
  error "[dict size $unchained] scan flops are on no listed clock, for example [lindex [dict keys $unchained] 0]"
}

# STITCH
foreach {index ordered} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan port $index is missing" }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low. Free the port from its tie and hang it on the chain's last flop.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} { release_tie $tied }
  puts "scan: chain $index holds [llength $ordered] flops"
}
