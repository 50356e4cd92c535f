# ---------------------------------------------------------------------------
# clock.tcl : shift groups to one arrival target, then timing repair
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl
source flow/castres_rte/clock_paths.tcl

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
load_top_scenes 4_cts {SS FF}
estimate_parasitics -placement

source flow/castres_rte/balance.tcl
balance_groups $build_dir/4_clock.balance.rpt 0

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The hand-built paths keep the cells that the balance chose.
set_dont_touch [lmap inst [path_stages] {$inst getName}]

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $build_dir/4_clock.check.rpt
report_group_arrivals $build_dir/4_clock.arrivals.rpt
report_stage_timing $build_dir 4_clock
report_scene_timing $build_dir/4_clock.timing.rpt
report_clock_skew > $build_dir/4_clock.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/4_clock.electrical.rpt
save_stage $build_dir 4_clock
