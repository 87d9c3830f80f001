set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# CELL CHOICE
# RVT logic cells are barred so that logic maps to LVT; the RVT cells that the RTL places by
# hand stay, as cells of the source. DFFHQx4 and DFFLQx4 have no scan twin, so flops map to
# DFFHQN, which the flow swaps for SDFH. Scan flops, clock gates and latches are placed by hand.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}
unset_dont_use {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R DFFLQNx2_ASAP7_75t_R DFFLQNx3_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the sign-off's register
# comparison and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $top $::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
link_design $top

# Cells placed by hand (clock gates, the clock multiplexer, test buffers) keep their names,
# since the constraints and the scan stitching find them by name.
set placed [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $placed]} {
  set_dont_touch $placed
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, as the sign-off times them,
# so the estimated tree depth must not shift the ports.
set_clock_latency 0 [all_clocks]

# The top's decode and hash paths cross from the arrival strips and lose about 80 ps to wire and
# repair at placement, which synthesis does not see, so it aims with a 10% derate there.
if {$top eq "kva_top"} {
  set_layout_estimate -figures {derate 0.1}
  synthesize -stages $out/stages -effort high
} else {
  synthesize -stages $out/stages
}

# REPORTS
report_results > $out/synth_results.txt
report_checks -path_count 3 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
