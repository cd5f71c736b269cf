# ------------------------------------------------------------------------------
# layout_picture.tcl : PNG picture of a placed or routed DEF
# ------------------------------------------------------------------------------
# Reads PICTURE_DEF and writes PICTURE_PNG, PICTURE_WIDTH pixels wide.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the routing shown when there is any
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
