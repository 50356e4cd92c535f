# ---------------------------------------------------------------------------
# eco.tcl : new masters for the hand-built clock stages and hold repaired
# at FF alone, routed again
# ---------------------------------------------------------------------------

# Each mode's port budgets count from the register nearest the mean clock
# arrival, which the constraints pick when they are read. Sign-off and flat
# timing read them with one corner loaded and the extracted wires already
# in place. The earlier stages read them with SS and FF loaded and no wires
# yet, and so pick a register whose early arrival at FF can lie 15 to 30 ps
# later: they see the ports' hold that much better than sign-off does. This
# stage loads FF alone, reads the routed wires that the route stage
# extracted before the constraints, as sign-off does, and repairs hold
# there with the same margin. The other paths were repaired at SS and FF
# already and time the same here.

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_rte/port_hold.tcl
source flow/castres_rte/setup.tcl
source flow/castres_rte/clock_paths.tcl
source flow/castres_rte/balance.tcl

set ::clock_tree_built 1
load_top_scenes 5_route {FF} {
  read_spef $build_dir/5_route.spef
}
read_spef $build_dir/5_route.spef
report_port_hold $build_dir/6_eco.ports_before.rpt

set block   [ord::get_db_block]
set changes [read_stage_changes $build_dir/5_route.changes.txt]
set stages  [lmap inst [path_stages] {$inst getName}]

# The routed cells stay where they are: only new and changed cells move.
set kept {}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

global_route -start_incremental
unset_dont_touch $stages
set changed {}
foreach {name master} $changes {
  replace_cell $name $master
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lappend changed $inst
}
set_dont_touch $stages
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/6_eco.check.rpt

# Every net on a changed or new cell is routed anew.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Stages changed: [expr {[llength $changes] / 2}], cells added: [expr {[llength $changed] - [llength $changes] / 2}], nets routed again: [dict size $nets]"
report_port_hold $build_dir/6_eco.ports_after.rpt

detailed_route -output_drc $build_dir/6_eco.drc.rpt -verbose 1
puts "Router markers left: [router_markers $build_dir/6_eco.drc.rpt]"

save_stage $build_dir 6_eco
