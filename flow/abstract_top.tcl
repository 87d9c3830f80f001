source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/10_final.odb
file mkdir $build/views

# LEF ABSTRACT
# The top is closed over its whole outline on every layer it uses, with its pins on the edges.
write_abstract_lef -bloat_occupied_layers $build/views/kva_top.lef

# CONSTRAINTS FOR THE TIMING VIEWS AND HAND-OFF
# As for the slice, the views are written from the constraints without set_driving_cell, each
# corner in a session of its own. The mode constraints source the common file beside them.
set constraints $build/views/constraints
file mkdir $constraints
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/kva_top_*.sdc] {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $constraints/[file tail $sdc] w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $file
}
