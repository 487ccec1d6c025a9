# picture of a database for the records; run with QT_QPA_PLATFORM=offscreen openroad -gui
read_db $::env(IMAGE_ODB)
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE_FILE)
exit
