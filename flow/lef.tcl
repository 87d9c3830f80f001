set platform $::env(PLATFORM_DIR)

# LIBRARY EXCHANGE FORMAT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$ram.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
