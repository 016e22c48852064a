set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(BLOCK_VIEWS)]} {
  read_lef $::env(BLOCK_VIEWS)/tl_aon.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and regions; the grid only in its own picture
set options {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" $::env(PICTURE_GRID)]
}
foreach net_type {Power Ground} {
  lappend options -display_option [list "Nets/$net_type" $::env(PICTURE_GRID)]
}
lappend options -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false}
lappend options -display_option {"Misc/Regions" true}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
