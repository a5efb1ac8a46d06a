# Layout picture without the supply grid
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# About 800 pixels across the die
save_image -resolution 0.28 $::image_file
