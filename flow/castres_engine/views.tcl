# ---------------------------------------------------------------------------
# views.tcl : engine abstract and timing view of one corner
# ---------------------------------------------------------------------------

# Environment: CORNER (SS, TT or FF). One corner a session, because a view
# written with several corners loaded takes the slow clock-to-output.

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

set view_dir  $build_dir/views
set corner    $::env(CORNER)
file mkdir $view_dir

read_physical_views $flavours $table_master
read_timing_views $corner $flavours $table_master
load_stage $build_dir 6_final

# The view's constraints set no driving cell, whose delay would otherwise go
# into every arc of the view.
read_sdc constraints/$design/view.sdc

# The routed tree's latency goes into every arc of the view.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -exact

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract is the same at every corner; the SS session writes it. Every
# layer that the engine uses is blocked over its whole outline, since the top
# crosses it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
