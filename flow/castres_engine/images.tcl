# ---------------------------------------------------------------------------
# images.tcl : layout picture of the routed engine
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/castres_engine/setup.tcl

read_physical_views $flavours $table_master
read_def $build_dir/final.def

# Display controls exist only in the GUI, so the drawing runs there.
proc draw {} {
  global build_dir
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # About 420 pixels across the 84 um die
  save_image -resolution 0.2 $build_dir/final.png
}
gui::show draw false
