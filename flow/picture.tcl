# Layout picture
read_db $::env(PICTURE_ODB)

# Show the placement density, macros, blockages and the M4 and M7 shapes, or the routed clock with PICTURE_CLOCK=1
set ::show_clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  set layers [expr {$::show_clock ? {M2 M3 M4 M5 M6 M7} : {M4 M7}}]
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible $::show_clock
  if {$::show_clock} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible [expr {!$::show_clock}]
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 900.0}] $::env(PICTURE_PNG)
}

# Render off screen and write about 900 pixels across
gui::show $view false
