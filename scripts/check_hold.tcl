source [file dirname [info script]]/check_common.tcl
read_level

# HOLD BUFFERS
# Those that the flow recorded as added by hold repair, and any other with the name that the
# resizer gives its hold buffers.
set recorded {}
set channel [open $::env(CHECK_HOLD_LIST)]
foreach name [split [read -nonewline $channel] "\n"] {
  dict set recorded $name 1
}
close $channel

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  set name [$inst getName]
  if {[dict exists $recorded $name] || [regexp {^hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_count
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
target hold_buffer_area [expr {$cell_area > 0 && $share < 7.0}] \
  [format "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under 7%%" \
    $hold_count $hold_area $cell_area $share]
finish
