source [file dirname [info script]]/lef.tcl
read_def $::env(FLOW_DEF)
set_thread_count $::env(FLOW_THREADS)

# The open router routes the same placement again, since the heat map is drawn from its own
# global route. Its rounds against overflow are cut to five, since on the crowded top the
# default fifty had not ended after ten minutes, so its map can show more overflow than the
# report.
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
global_route -allow_congestion -congestion_iterations 5 -verbose

set options [list {Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Misc/Instances/Names false} \
  [list "Heat Maps/Routing Congestion" true]]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$arguments $::env(FLOW_IMAGE)
