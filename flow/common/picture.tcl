# ===========================================================================
# picture.tcl : PNG of a stage's DEF
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

# The image is drawn by the GUI's own offscreen window. A placed level shows
# its grid and macros; a routed one (NETS=1) its wires on the given layers.
proc draw_picture {} {
  set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : {M5 M6 M7 M8 M9}}]
  set nets [expr {[info exists ::env(NETS)] && $::env(NETS)}]
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible $nets
  gui::set_display_controls "Nets/Clock" visible $nets
  gui::set_display_controls "Instances/Physical/*" visible false
  set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
  save_image -width $width $::env(IMAGE)
}

gui::show draw_picture false
