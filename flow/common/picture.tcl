# PICTURE
# The layout tool draws nothing, so OpenROAD draws the DEF: standard cells and macros, without
# fill, wires or the grid. Below about one pixel per row the viewer leaves standard cells out,
# so the detailed view is forced on, which keeps a small picture of a large die readable.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width 560
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
