# ---------------------------------------------------------------------------
# engine_power.tcl : estimated power of one engine for the top's IR
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl

# The engine as built so far, at the typical corner where the grid is
# judged, with the activity that the top's estimate takes.
set table_master    fakeregfile_64x64
read_physical_views $engine_flavours $table_master
read_timing_views TT $engine_flavours $table_master
load_stage $engine_build $engine_stage
read_sdc constraints/$engine_master/func.sdc
set_platform_wires
estimate_parasitics -placement

set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $build_dir/4_ir.engine_power.rpt

# The tables' own view prices every access, so they count at the figure that
# the specification gives instead.
set cells_w [lindex [sta::design_power [sta::cmd_scene]] 3]
foreach table [instances_of $table_master] {
  set table_cell [sta::find_instance [$table getName]]
  set cells_w [expr {$cells_w - [lindex [sta::instance_power $table_cell [sta::cmd_scene]] 3]}]
}
set engine_w [expr {$cells_w + [llength [instances_of $table_master]] * $table_power_w}]
set result [open $build_dir/4_ir.engine_power.txt w]
puts $result [format "%.6f" $engine_w]
close $result
puts [format "Engine power %.2f mW (cells %.2f mW)" [expr {1e3 * $engine_w}] [expr {1e3 * $cells_w}]]
