# ---------------------------------------------------------------------------
# floorplan.tcl : engine outline, tables, pins, taps and grid
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/pins.tcl
source flow/castres_engine/setup.tcl

read_physical_views $flavours $table_master
read_timing_views SS $flavours $table_master
read_verilog $build_dir/synth/synth.v
link_design $design
read_sdc constraints/$design/impl.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Cell area as it will stand after the scan swap, so that the core keeps its
# utilization once the flops have their scan twins.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^(DFF[HL]QNx\d)(_ASAP7_75t_\w+)$} $name -> plain suffix] && [dict exists $scan_twins $plain]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $plain]$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A square core on the row and site grid (0.27 um rows, 0.054 um sites).
set row_height 0.27
set site_width 0.054
set core_side  [expr {sqrt($cell_area / $utilization)}]
set core_side  [expr {ceil($core_side / $row_height / 2) * 2 * $row_height}]
if {$fixed_core_side ne ""} {
  set core_side $fixed_core_side
}
set die_side   [expr {$core_side + 2 * $core_space}]
puts [format "Cell area %.1f um2, core %.2f um square, die %.2f um" $cell_area $core_side $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_side}] [expr {$core_space + $core_side}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# Both tables sit on the south edge of the core, either side of a channel in
# the middle, with their pin edges facing it. The placer moves each up to the
# next M4 track that its pins fit, so that the router can reach every pin.
set tables [instances_of $table_master]
set table_width [expr {double([[[lindex $tables 0] getMaster] getWidth]) / $dbu}]
set middle [expr {$core_space + $core_side / 2}]
set west_x [expr {$middle - $table_channel / 2 - $table_width}]
set east_x [expr {$middle + $table_channel / 2}]

foreach inst $tables orient $table_orients x [list $west_x $east_x] {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_space] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [expr {round($table_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $table_halo \
  -halo_width_y $table_halo

# ---------------------------------------------------------------------------
# Supply grid
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, straps on M5 and M6, supply pins on M6
# where the top's grid lands from M7. The M5 pitch sets the rails' longest
# run to a via, which dominates the drop at the clock buffers beside the
# tables.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tables take their supply on M4 rails that run the width of the macro.
# Each table draws a quarter of the engine's power, so M5 straps cross the
# rails every micron or so instead of at the core pitch.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master -halo [list $table_halo $table_halo $table_halo $table_halo]
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch $table_m5_pitch -offset 0.300
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Chain k's scan_in and scan_out share the k-th stretch of the south edge,
# below the stripe of the core that its flops will be stitched in.
set chain_ports [ports_matching [list $scan_in_ports scan_out*]]
set chain_count [llength [ports_matching [list $scan_in_ports]]]
set stretch [expr {$core_side / $chain_count}]
for {set index 0} {$index < $chain_count} {incr index} {
  set west [expr {$core_space + $index * $stretch}]
  set_io_pin_constraint -pin_names [list "scan_in\[$index\]" "scan_out\[$index\]"] \
    -region bottom:[format %.3f $west]-[format %.3f [expr {$west + $stretch}]]
}

foreach {edge patterns} $pin_sides {
  set names {}
  foreach name [ports_matching $patterns] {
    if {$name ni $chain_ports} {
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# A grade puts every pin where the released engine has it.
if {$pin_source ne ""} {
  place_pins_as $pin_source
}

set_routing_layers -signal $signal_layers

save_stage $build_dir 2_floorplan
