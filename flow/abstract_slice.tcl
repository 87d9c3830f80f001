source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/10_final.odb
file mkdir $build/views

# LEF ABSTRACT
# Every layer the slice uses is closed over its outline, but for M6 the ceded band along the
# spine edge stays open to the top's buses between the slice's supply straps, which are pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set band_top [expr {([$die yMax] / 3) / double($dbu)}]

set abstract $build/views/kva_slice.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file
set closed "    LAYER M6 ;\n     RECT  0 0 [format %g $width] [format %g $height] ;"
set open "    LAYER M6 ;\n     RECT  0 [format %g $band_top] [format %g $width] [format %g $height] ;"
if {[string first $closed $text] < 0} {
  error "no M6 obstruction over the whole slice in $abstract"
}
set file [open $build/views/kva_slice.lef w]
puts -nonewline $file [string map [list $closed $open] $text]
close $file
file delete $abstract

# CONSTRAINTS FOR THE TIMING VIEWS
# The top's buffers drive the slice in the top's own timing, so the views are written from the
# constraints without set_driving_cell, which would count a driver into every arc. The views
# also keep the arcs from bist_en, which the top times under its multicycle in the tap mode,
# so the case analysis that holds bist_en low goes too. Each corner's view is written in a
# session of its own from these copies.
set constraints $build/views/constraints
file mkdir $constraints
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/kva_slice_*.sdc] {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $constraints/[file tail $sdc] w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis .*bist_en)}] "\n"]
  close $file
}
