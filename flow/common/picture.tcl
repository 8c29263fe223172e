foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The default is 0.15 um a pixel, because cells are drawn only where a row spans a few pixels.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
set show_power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
save_image -resolution $resolution \
  -display_option [list Nets/Power $show_power] \
  -display_option [list Nets/Ground $show_power] \
  $::env(PICTURE_IMAGE)
