# ============================================================================
# image.tcl  Layout picture of the routed partition
# ============================================================================

read_db $::env(IMAGE_DB)

# Signal wires over the cells, the supply straps and fill hidden so that
# the routing and the four macros show. The display controls exist only
# inside the GUI, which runs hidden.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macros" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.08 $::env(IMAGE_FILE)
}
gui::show $view false
