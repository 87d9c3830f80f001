source [file dirname [info script]]/kit.tcl
set build $::env(FLOW_BUILD)
read_db $build/3_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $build/4_gplace.odb
