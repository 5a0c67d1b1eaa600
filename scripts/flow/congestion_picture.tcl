# Routing congestion picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Route the placed cells globally again, with the flow's layers and reserves,
# because a DEF carries no global routes to draw
set ::env(MIN_ROUTING_LAYER) $::env(PICTURE_MIN_LAYER)
set ::env(MAX_ROUTING_LAYER) $::env(PICTURE_MAX_LAYER)
source $::env(PICTURE_FASTROUTE)
global_route -allow_congestion

proc draw_congestion {out} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 $out/routing_congestion.png
  puts "picture: $out/routing_congestion.png"
}
gui::show "draw_congestion $::env(PICTURE_DIR)" false
