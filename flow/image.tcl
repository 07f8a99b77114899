# Layout picture of the final database: macros, keep-out and cell regions
set out $::env(STAGE_DIR)
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$out/6_final.odb"}]
read_db $image_db

# Placed cells, macros and the keep-out over the die. Wires and the
# supply grid are hidden, because at this scale they cover everything
# else. M4 stays on for the keep-out's obstruction and the SRAM pins.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 [file rootname $image_db].png
} false
