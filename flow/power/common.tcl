proc fail {reason} {
  puts "POWER FAIL $reason"
  exit 1
}

proc optional {variable} {
  expr {[info exists ::env($variable)] ? $::env($variable) : ""}
}

proc require {variables} {
  foreach variable $variables {
    if {[optional $variable] eq ""} { fail "$variable is not set" }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} { fail "missing input $file" }
  }
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc read_design {liberty_files odb level} {
  suppress_message STA 1212
  foreach file $liberty_files { read_liberty $file }
  read_db $odb
  set block [ord::get_db_block]
  if {[$block getName] ne $level} { fail "$odb holds [$block getName], not $level" }
  return $block
}
