# a picture of a placed or routed level, from its DEF, with the supply grid left out and, given a source
# stamp, a caption naming the commit
source [file join [file dirname [info script]] picture_common.tcl]

picture_read layout-picture
set block [ord::get_db_block]
set units [$block getDefUnits]
set width [expr {[[$block getDieArea] xMax] / double($units)}]
set height [expr {[[$block getDieArea] yMax] / double($units)}]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  if {[info exists ::env(PICTURE_SOURCE)]} {
    picture_caption layout-picture $width
    save_image -resolution $::env(PICTURE_RESOLUTION) -area [picture_area layout-picture $width $height] $::env(PICTURE_OUT)
  } else {
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
  }
} false

picture_check layout-picture
