set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set level $::env(CHECK_LEVEL)
set passed 0
set failed 0
set listed 0

# OPEN ITEMS
# A miss listed in signoff/pending under LEVEL_ITEM is printed but does not fail the run.
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
set pending_keys {}
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
  lappend pending_keys [lindex [split [string trim $line]] 0]
}
close $channel

proc target {item ok detail} {
  global level passed failed listed pending_keys
  set key ${level}_$item
  if {$ok} {
    incr passed
    if {$key in $pending_keys} {
      puts "PASS $item: $detail (still listed in signoff/pending as $key, which can go)"
    } else {
      puts "PASS $item: $detail"
    }
  } elseif {$key in $pending_keys} {
    incr listed
    puts "FAIL $item: $detail (listed in signoff/pending as $key)"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global level passed failed listed
  puts "$level: $passed passed, $failed failed, $listed failed and listed as open"
  exit [expr {$failed ? 1 : 0}]
}

proc read_level {} {
  read_db $::env(CHECK_DB)
  set ::block [ord::get_db_block]
  set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
  puts "$::level: $::env(CHECK_DB)"
}

# CELLS
# Logic cells, without fill, decap, taps or macros
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}
