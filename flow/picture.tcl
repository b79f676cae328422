# Layout picture

set platform $env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $env(PICTURE_DEF)

# Draw cells, macros, blockages and pins over the supply grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M6 M7 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $env(PICTURE)
