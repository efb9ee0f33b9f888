# Layout check helpers

# Stop at once, naming the check ($::check_name, $::check_title)
proc fail_now { message } {
  puts "FAIL $::check_name: $message"
  puts "$::check_title FAILED"
  exit 1
}

proc report_check { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

# Open one database
proc open_block { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail_now "$variable is not set"
  }
  set file $::env($variable)
  if { ![file readable $file] } {
    fail_now "$variable: there is no file $file"
  }
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail_now "$file holds no block"
  }
  return [$chip getBlock]
}
