# ---------------------------------------------------------------------------
# place.tcl : top global placement, repair and channel congestion
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/setup.tcl

load_top_scenes 2_scan {SS}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs
buffer_bare_ports

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Guides are dropped once they have steered their units, and the placement
# goes on from where the cells stand.
set block [ord::get_db_block]
foreach {name prefixes} $guide_cells {
  set region [$block findRegion $name]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source flow/castres_rte/stitch.tcl
buffer_bare_ports
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# The shift enable fans out to every scan flop, so case-analysed nets are
# repaired too.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports
detailed_placement
improve_placement
estimate_parasitics -placement

check_placement -verbose -report_file_name $build_dir/3_place.check.rpt

report_stage_timing $build_dir 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/3_place.electrical.rpt
save_stage $build_dir 3_place

# ---------------------------------------------------------------------------
# Channel congestion
# ---------------------------------------------------------------------------

file delete $build_dir/3_place.congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/3_place.congestion.rpt
source flow/castres_rte/channels.tcl
