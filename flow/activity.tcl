# The simulator's activity file lists no instance for the kit's cells, whose models are gate
# primitives, so each net entry of the design's scope is given to every pin on that net. The
# file's own instance entries (the threshold twins and the blocks' RTL) are left alone.
proc read_net_activity {path scope clock} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks $clock] period]
  set file [open $path]
  set levels {}
  set in_scope 0
  set in_nets 0
  set duration 0
  set tick 1.0
  set nets 0
  set pins 0
  set missing 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> count unit]} {
      set tick [expr {$count * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      set duration [expr {$duration * $tick}]
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend levels $name
      set in_scope [expr {[join $levels /] eq $scope}]
    } elseif {$line eq "(NET"} {
      set in_nets $in_scope
    } elseif {$line eq ")"} {
      if {$in_nets} {
        set in_nets 0
      } else {
        set levels [lrange $levels 0 end-1]
        set in_scope [expr {[join $levels /] eq $scope}]
      }
    } elseif {$in_nets && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        incr missing
        continue
      }
      incr nets
      set targets [get_pins -quiet -of_objects [get_nets [$net getName]]]
      if {[llength $targets] == 0} {
        continue
      }
      set known [expr {$low + $high}]
      set duty [expr {$known > 0 ? double($high) / $known : 0.0}]
      set activity [expr {$toggles * $period / $duration}]
      set_power_activity -pins $targets -activity $activity -duty $duty -clock $clock
      incr pins [llength $targets]
    }
  }
  close $file
  if {$duration == 0 || $nets == 0} {
    error "no nets of $scope in $path"
  }
  return [dict create nets $nets pins $pins missing $missing duration_ns [expr {$duration / 1e3}]]
}
