# Layout pictures

proc draw_pictures {out} {
  set width 1000
  gui::fit

  # Show cells, macros, pins and the upper grid layers
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $out/placement.png
  puts "picture: $out/placement.png"

  # Estimate congestion from the placed pins and nets
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width $width $out/congestion.png
  puts "picture: $out/congestion.png"
}

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show "draw_pictures $::env(PICTURE_DIR)" false
