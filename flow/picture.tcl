source [file dirname [info script]]/lef.tcl
read_def $::env(FLOW_DEF)

# Cells are too small to draw at the top's scale, where the placement density is drawn instead.
set options [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}]
if {$::env(FLOW_IMAGE_DENSITY)} {
  lappend options [list "Heat Maps/Placement Density" true]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$arguments $::env(FLOW_IMAGE)
