# a picture of a placed or routed level, from its DEF, with the supply grid left out
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
