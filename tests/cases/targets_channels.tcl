# Channel measurement of check_targets.tcl on the rectangles of targets_channels.txt, or of the file named as
# the first argument. Usage: tclsh tests/cases/targets_channels.tcl [CASES]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::check_targets_procs_only 1
source $root/flow/check_targets.tcl

set cases_file [expr {$argc ? [lindex $argv 0] : "$root/tests/cases/targets_channels.txt"}]
set handle [open $cases_file]
set lines [split [read $handle] \n]
close $handle

set cases 0
set mismatches 0
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    case {
      lassign $words -> name expected_width expected_status expected_count
      set die {}
      set strips {}
      set blocks {}
    }
    die { set die [lrange $words 1 4] }
    strips { set strips [lrange $words 1 end] }
    block { lappend blocks [lrange $words 1 5] }
    end {
      incr cases
      if {[catch {channel_list $die $blocks $strips} channels]} {
        set width -
        set status ERROR
        set count -
        set note $channels
      } else {
        lassign [channel_status $channels $channel_limit] status widest
        set width [format %.3f $widest]
        set count [llength $channels]
        set note [expr {$count ? "widest [lindex $channels 0 3] to [lindex $channels 0 4]" : "all abut"}]
      }
      if {$width eq $expected_width && $status eq $expected_status && $count eq $expected_count} {
        puts "ok   $name: $width $status, $count channels ($note)"
      } else {
        puts "MISS $name: $width $status, $count channels, expected $expected_width $expected_status $expected_count ($note)"
        incr mismatches
      }
    }
    default {
      puts "MISS line $number not understood: $line"
      incr mismatches
    }
  }
}

if {$cases == 0} {
  puts "channel cases: none read from $cases_file"
  exit 1
}
if {$mismatches} {
  puts "channel cases: $mismatches of $cases missed"
  exit 1
}
puts "channel cases: $cases passed"
