# picture of a layout: the DEF of the stage named by env(STAGE), place by default
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set folder $::env(BUILD)/$stage

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $folder/$::env(DESIGN).def

# cells, macros and pins, without the supply grid
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$folder/$::env(DESIGN).png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
