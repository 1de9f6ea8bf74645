# Newmarket-AGG top layout picture

set work $::env(AGG_TOP_WORK)
set stage [expr {[info exists ::env(AGG_TOP_IMAGE_STAGE)] ? $::env(AGG_TOP_IMAGE_STAGE) : "3_place"}]
set picture [expr {[info exists ::env(AGG_TOP_IMAGE)] ? $::env(AGG_TOP_IMAGE) : "runs/newmarket_agg_place.png"}]
read_db $work/results/asap7/newmarket_agg/base/$stage.odb
puts "image: $stage.odb"

# Show cells, macros, pins and blockages, without the grid or the wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Write the die
set width [expr {[info exists ::env(AGG_TOP_IMAGE_WIDTH)] ? $::env(AGG_TOP_IMAGE_WIDTH) : 2000}]
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $width $picture
puts "image: wrote $picture"
