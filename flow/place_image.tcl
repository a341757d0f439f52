# Layout picture for the README, of IMAGE_ODB into IMAGE_FILE. Cells under a
# pixel are not drawn, so the picture is 2,200 pixels wide (0.25 um a pixel).
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The offscreen view has no size of its own, so the area is given.
save_image -area $area -width 2200 $::env(IMAGE_FILE)
exit
