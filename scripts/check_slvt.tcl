source [file dirname [info script]]/check_common.tcl
read_level

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
target slvt_share [expr {$cells > 0 && $share <= 28.0}] \
  [format "%d of %d cells are SLVT (%.1f%%), limit 28%%" $slvt $cells $share]
finish
