# ---------------------------------------------------------------------------
# route.tcl : top global and detailed routing on M2 to M7
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl

set ::clock_tree_built 1
load_top_scenes 4_clock {SS FF}

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

file delete $build_dir/5_route.congestion.rpt
global_route -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose -report_file_name $build_dir/5_route.check.rpt

# Cells that the repair moved or added get their routes anew.
global_route -congestion_report_file $build_dir/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build_dir 5_global
report_scene_timing $build_dir/5_global.timing.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $build_dir/5_route.drc.rpt -verbose 1
puts "Router markers left: [router_markers $build_dir/5_route.drc.rpt]"
save_stage $build_dir 5_route

# ---------------------------------------------------------------------------
# Balance on extracted wires
# ---------------------------------------------------------------------------

# Estimated and extracted wires put the groups up to 15 ps apart. The
# hand-built stages are tuned again on the extracted wires, and the eco
# stage applies the new masters to the saved database and routes their
# nets again.
time_extracted 5_route
report_scene_timing $build_dir/5_route.timing.rpt
source flow/castres_rte/clock_paths.tcl
source flow/castres_rte/balance.tcl
report_group_arrivals $build_dir/5_route.arrivals.rpt
unset_dont_touch [lmap inst [path_stages] {$inst getName}]
set before [stage_masters]
balance_groups $build_dir/5_route.balance.rpt 0 2
trim_gaps 999.8 3 0
report_group_arrivals $build_dir/5_route.trim.rpt
write_stage_changes $before $build_dir/5_route.changes.txt
