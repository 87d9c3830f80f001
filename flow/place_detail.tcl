source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/5_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[$block getName] eq "kva_top"}]

# Long nets at the top run on M4 to M7, as in global placement.
if {$top} {
  set_wire_rc -signal -layers {M4 M5}
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

# REPAIR AND LEGALIZATION
# Slew, capacitance and fanout are mended first, which also gives scan_en its buffer tree, then
# setup at the slow corner with ideal clocks, before legalization.
# The top's unit fences have done their work in global placement. Repair puts each new buffer
# into the group of its net's driver, and legalization then pulled the repeaters between the
# spine centre and the south margin back into the centre box, so the fences go first.
if {$top} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# PORT BUFFERS
# Every port but the clocks meets one buffer at its pin, so that the level drives and loads a
# known cell at each. The port buffering leaves out the inputs held by case analysis in the
# functional mode, which switch in the others, so those get theirs by hand. Repair would take
# buffers on timed paths out again, so these are kept as they are.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] > 1 || ([llength $loads] == 1 && ![string match BUF* [lindex $loads 0]])} {
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name [$bterm getName]_buffer \
      -location [list $x $y]
  }
}
set port_buffers [lmap inst [$block getInsts] {expr {[info exists existing([$inst getName])] ? [continue] : [$inst getName]}}]
set_dont_touch [get_cells $port_buffers]
puts "[llength $port_buffers] port buffers"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# At the top, repair also sets cells over the slices, where there are no rows, and legalization
# moves them up to 65 um into the spine, the margins and the channels. A second repair on the
# legal placement mends the paths that this lengthened.
if {$top} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  detailed_placement
}
optimize_mirroring
detailed_placement
check_placement -verbose

# Lockup latches and repair buffers are new instances, so their supply pins join the rails here.
global_connect

write_db $build/6_dplace.odb
write_def $build/placed.def

# TIMING AT THE SLOW CORNER
# Clocks are still ideal here, so the uncertainty of the constraints stands in for skew.
estimate_parasitics -placement
set report $build/reports/timing_placed.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
set file [open $report a]
puts $file [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $file
