# ---------------------------------------------------------------------------
# place.tcl : engine global placement and repair
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

read_physical_views $flavours $table_master
read_timing_views SS $flavours $table_master
load_stage $build_dir 2_scan
read_sdc constraints/$design/impl.sdc

set_platform_wires
# Clock nets are estimated on M5, where the tree will run.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Ports under case analysis get no buffer from buffer_ports, so they are
# buffered one by one.
foreach port {test_mode scan_enable} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Chains follow the global places, so that shift wiring stays short.
source flow/castres_engine/stitch.tcl
estimate_parasitics -placement

# The shift enable and the other case-analysed controls fan out to every
# flop, so their nets are repaired too.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $build_dir/3_place.check.rpt

report_stage_timing $build_dir 3_place
save_stage $build_dir 3_place

# Netlist for the equivalence check; the taps hold no logic.
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
