# SRAM clock pins leave the tree builder's macro tree, which would clock them far from their registers. Each
# pin is taken off its net here and hung on the register tree in cts_post.tcl, next to its nearest register.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    set nearest ""
    set best 1e12
    lassign [$inst getLocation] macro_x macro_y
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {[[$register getMaster] isBlock] || ![$sink isInputSignal]} continue
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $sink
      }
    }
    if {$nearest eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register" }
    lappend ::sram_clock_pins $iterm $nearest
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"
