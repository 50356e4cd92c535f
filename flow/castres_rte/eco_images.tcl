# ---------------------------------------------------------------------------
# eco_images.tcl : pictures of the patched top and its new cells
# ---------------------------------------------------------------------------

# Environment: ECO_DIR (the patched top's folder) and EDITS (its cone
# edits, whose cells are marked).

source flow/common/libraries.tcl
source flow/castres_rte/setup.tcl

read_physical_views $flavours $buffer_master
read_lef $engine_views/$engine_master.lef
read_def $::env(ECO_DIR)/7_function.def

set added {}
set stream [open $::env(EDITS)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    lappend added [lindex $line 1]
  }
}
close $stream

proc draw {} {
  global added
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # Whole die, then 24 um around the new cells, which are highlighted with
  # the nets they drive over cells alone
  gui::fit
  save_image -resolution 0.39 $::env(ECO_DIR)/7_function.png
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false

  set xs {}
  set ys {}
  foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($micron)}]
    lappend ys [expr {$y / double($micron)}]
    select -type Inst -name $name -highlight 0
    select -type Net -name ${name}_Y -highlight 1
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  save_image -area [list [expr {$x - 12}] [expr {$y - 12}] [expr {$x + 12}] [expr {$y + 12}]] \
    -resolution 0.024 $::env(ECO_DIR)/7_function.cone.png
}
gui::show draw false
