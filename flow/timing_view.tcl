source [file dirname [info script]]/lef.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set process $::env(FLOW_VIEW_PROCESS)
set view $::env(FLOW_VIEW_NAME)

# LIBERTY OF ONE CORNER
# Each view is written in a session of its own, since with several corners loaded every view
# takes the slow clock-to-output and hides hold misses at the top.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
# The top's view reads the slices' view of the same corner.
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty [string map [list _slow.lib _$view.lib] $::env(SLICE_LIB)]
}

# VIEW
# The view is written from the routed and extracted level with its clock tree, so that its arcs
# and its clock insertion are those the level above balances against. The constraints are the
# copies without set_driving_cell.
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc $build/views/constraints/[file tail $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
read_spef $build/reports/final.spef
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$view -cell_name $name $build/views/${name}_$view.lib
