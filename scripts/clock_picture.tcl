# Clock tree picture of a placed or routed database
# Run: QT_QPA_PLATFORM=offscreen openroad -exit scripts/clock_picture.tcl with ODB, PNG and RESOLUTION (um a pixel) in
# the environment. The GUI draws the picture, hidden, as the flow's final report does.

proc draw_clock_picture {} {
  gui::fit

  # show the macros, the registers, the clock cells and the clock nets' wires on every layer, and pick out the
  # spine and its delay stages
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  select -name "clkspine*" -type Inst -highlight 0
  select -name "clkdelay*" -type Inst -highlight 1
  save_image -resolution $::env(RESOLUTION) $::env(PNG)
  puts "clock_picture: wrote $::env(PNG)"
}

read_db $::env(ODB)
gui::show draw_clock_picture false
