set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins without the supply grid, about 0.27 um a pixel, the coarsest that still draws the cells;
# a routed layout shows its wires at a coarser scale too
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.27}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
