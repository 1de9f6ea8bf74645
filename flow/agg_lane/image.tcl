# agg_lane layout picture

read_db $::env(IMAGE_ODB)
puts "image: $::env(IMAGE_ODB)"

# Show cells, macros and the wires from M4 up; hide the supply nets.
# M2 and M3 cover the whole core and would only hide the cells.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 V1 M2 V2 M3 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
  gui::set_display_controls "Heat Maps/$::env(IMAGE_HEATMAP)" visible true
}

# Write the die
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
