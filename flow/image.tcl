# ============================================================================
# image.tcl  Layout picture of a placed database
# ============================================================================

read_db $::env(IMAGE_DB)

# Units in their own colours over the M6 supply pins, with the rails and M5
# hidden. The display controls exist only inside the GUI, which runs hidden.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit {u_link_rx u_link_tx u_xbar_port u_slot_table u_add_path u_psum_buffer u_mbist} {
    select -type Inst -name "${unit}.*" -highlight $group
    incr group
  }
  save_image -resolution 0.08 $::env(IMAGE_FILE)
}
gui::show $view false
