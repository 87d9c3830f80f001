source [file dirname [info script]]/lef.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBERTY, SLOW CORNER
# The memories come last because the first file read sets the time unit.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}
