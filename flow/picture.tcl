# Layout picture

# Draw the placed or routed design without its supply nets, for the README
read_db $::env(PICTURE_DB)
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Shape Types/*" visible true
    save_image -resolution 0.25 $::env(PICTURE_FILE)
} false
