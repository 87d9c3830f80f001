source [file dirname [info script]]/check_common.tcl
read_level
set die [$block getDieArea]

# SLICE UTILIZATION AND ASPECT
# Utilization counts cells, taps and macros over the core, as the sign-off's figure does. The
# aspect ratio is held to the one decimal that the specification gives.
if {$level eq "kva_slice"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      set used [expr {$used + [area $master]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * $used / $core_area}]
  target routed_utilization [expr {$utilization <= 63.0}] \
    [format "%.1f of %.1f um2 of the core (%.1f%%), limit 63%%" $used $core_area $utilization]
  set ratio [expr {[$die dx] / double([$die dy])}]
  target routed_aspect [expr {abs($ratio - 1.4) < 0.05}] \
    [format "%.3f x %.3f um, %.3f:1, wanted 1.4:1" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio]
  finish
}

# TOP CHANNELS AND MARGINS
# The plan gives 12 um to the channels between slices and to the margins, but 24 um to the south
# margin, which holds the pipes' input queues and the result output queues beside their pins.
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row ""
  foreach key [dict keys $rows] {
    lassign $key low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      set row $key
    }
  }
  if {$row eq ""} {
    set row [list [$box yMin] [$box yMax]]
  }
  dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
}
set channels {}
set margins {}
set row_keys [lsort -integer -index 0 [dict keys $rows]]
foreach row $row_keys {
  set members [lsort -integer -index 0 [dict get $rows $row]]
  lappend margins [list [expr {([lindex $members 0 0] - [$die xMin]) / $dbu}] "west of [lindex $members 0 2]"]
  lappend margins [list [expr {([$die xMax] - [lindex $members end 1]) / $dbu}] "east of [lindex $members end 2]"]
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] left_low left_high left_name
    lassign [lindex $members $index] right_low right_high right_name
    lappend channels [list [expr {($right_low - $left_high) / $dbu}] "between $left_name and $right_name"]
  }
}
if {[llength $row_keys]} {
  set south [expr {([lindex $row_keys 0 0] - [$die yMin]) / $dbu}]
  lappend margins [list [expr {([$die yMax] - [lindex $row_keys end 1]) / $dbu}] "north of the north row"]
}

foreach {item gaps} [list channels $channels margins $margins] {
  if {[llength $gaps]} {
    lassign [lindex [lsort -real -index 0 $gaps] end] widest place
    target $item [expr {$widest <= 12.0}] \
      [format "%d %s, widest %.2f um %s, limit 12 um" [llength $gaps] $item $widest $place]
  } else {
    target $item 0 "no $item found among [dict size $rows] rows of slices"
  }
}
if {[llength $row_keys]} {
  target "south margin" [expr {$south <= 24.0}] [format "south of the south row %.2f um, limit 24 um" $south]
} else {
  target "south margin" 0 "no rows of slices"
}
finish
