set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set results_dir $::env(RESULTS_DIR)
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/3_place.def"}]
set picture_png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$results_dir/reports/3_place.png"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
read_def $picture_def

# cells, macros and pins without the supply grid
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $picture_png
