# Layout picture from a DEF, for the open tool's offscreen viewer

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply wiring is hidden unless asked for, so that cells and macros show
set grid_visible [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
save_image -resolution 0.15 -display_option [list Nets/Power $grid_visible] \
  -display_option [list Nets/Ground $grid_visible] -display_option {Nets/Signal false} $::env(PICTURE_PNG)
