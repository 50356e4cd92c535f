# ---------------------------------------------------------------------------
# fill.tcl : fillers and flavour swaps that rebalance the shift groups
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl
source flow/castres_rte/clock_paths.tcl

set ::clock_tree_built 1
load_top_scenes 6_eco {SS FF}

filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $build_dir/6_fill.check.rpt

save_stage $build_dir 6_fill

# ---------------------------------------------------------------------------
# Rebalance on extracted wires
# ---------------------------------------------------------------------------

# The eco stage left each group within a ps or two. A hand-built stage may
# still change its flavour, which keeps its footprint and wires, so the
# final stage applies the swaps found here to the saved database. The trim
# alone tunes all groups together; a per-path balance ahead of it changed
# nothing that the trim did not.
time_extracted 6_fill
source flow/castres_rte/balance.tcl
unset_dont_touch [lmap inst [path_stages] {$inst getName}]
set before [stage_masters]
report_group_arrivals $build_dir/6_fill.before.rpt

# Flat timing reads the gaps within 0.1 ps of this session, and its check
# rounds them to the reports' 1 ps: the trim aims 0.3 ps short of 1 ns.
trim_gaps 999.7
report_group_arrivals $build_dir/6_fill.arrivals.rpt
write_stage_changes $before $build_dir/6_fill.swaps.txt
