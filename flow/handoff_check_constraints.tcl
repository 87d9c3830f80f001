source [file dirname [info script]]/kit.tcl
set level $::env(HANDOFF_LEVEL)

# NETLIST
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# MODES
# Each hand-off file is read as the integrator reads it, into a mode of its own. Every message
# after the marker line counts against the file.
foreach sdc [split $::env(HANDOFF_SDC)] {
  set mode [string map [list ${level}_ {}] [file rootname [file tail $sdc]]]
  set_mode $mode
  puts "HANDOFF READ $sdc"
  read_sdc -mode $mode $sdc
  puts "HANDOFF CLOCKS $mode [llength [all_clocks]]"
}
puts "HANDOFF READ END"
