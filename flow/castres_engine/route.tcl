# ---------------------------------------------------------------------------
# route.tcl : engine global and detailed routing with timing repair
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

set corner_files [read_corner_views $timing_corners $flavours $table_master]
read_physical_views $flavours $table_master
load_stage $build_dir 4_clock

set_platform_wires
set_wire_rc -clock -layer $clock_layer
set rules $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
read_scenes constraints/$design $timing_modes $corner_files
read_rule_scene constraints/$design $corner_files
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Signals and clocks stay on M2 to M6; the top crosses the engine on M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/5_route.congestion.rpt

estimate_parasitics -global_routing
report_scene_timing $build_dir 5_route.global

# The shift enable tree is constant in every mode, so only a repair that
# takes in the case-analysed ports keeps its slews within the limits, which
# sign-off holds it to as to any other net.
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/5_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_layer \
  -or_seed $route_seed

# Repair on extracted wires, routed again after each round.
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $slew_margin]

# ASAP7's technology file has no antenna rules, so the check can only find
# nothing; it runs to show that.
check_antennas -report_file $build_dir/5_route.antenna.rpt

# Saved ahead of the last extraction, which drops the router's patches.
save_stage $build_dir 5_route
extract_parasitics -ext_model_file $rules -for_timing -exact
report_scene_timing $build_dir 5_route
