# draws a placed or routed DEF to a PNG for the documents
# env: PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT, PICTURE_WIDTH
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc save_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}

# the picture needs the drawing engine, which runs only inside the viewer
gui::show save_picture false
