# ---------------------------------------------------------------------------
# final.tcl : engine fill, final layout, netlist and sign-off reports
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/scan.tcl
source flow/castres_engine/setup.tcl

set corner_files [read_corner_views $timing_corners $flavours $table_master]
read_physical_views $flavours $table_master
load_stage $build_dir 5_route

set_platform_wires
set_wire_rc -clock -layer $clock_layer
set rules $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
read_scenes constraints/$design $timing_modes $corner_files
read_rule_scene constraints/$design $corner_files
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/6_final.check.rpt

# The router's own check over the filled layout, which must stay clean.
drt::check_drc -output_file $build_dir/6_final.drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Router rules after fill: $markers violations"
if {$markers > 0} {
  error "Fill broke $markers router rules, listed in $build_dir/6_final.drc.rpt"
}

# ---------------------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
save_stage $build_dir 6_final
file copy -force $build_dir/6_final.odb $build_dir/final.odb
file copy -force $build_dir/6_final.def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Each chain is traced again in the routed netlist, through the buffers and
# inverters that repair put in, and must match the stitched order and the
# recorded inversion.
set stitched {}
set source [open $build_dir/scan_chains.txt]
foreach line [split [string trim [read $source]] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  regexp {^(\d+) (.*)$} $line -> index name
  dict lappend stitched $index $name
}
close $source

set recorded {}
set source [open $build_dir/scan_inversion.txt]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
  dict set recorded [lindex $line 0] [lindex $line 2]
}
close $source

set report [open $build_dir/6_final.chains.rpt w]
puts $report [format "%-6s %-6s %-9s %s" chain flops inverted result]
set faults 0
foreach index [lsort -integer [dict keys $stitched]] {
  lassign [trace_chain $index] flops inverted end
  set traced [lmap flop $flops { $flop getName }]
  set result PASS
  if {$end ne "scan_out\[$index\]" || $traced ne [dict get $stitched $index] || $inverted != [dict get $recorded $index]} {
    set result "FAIL (ends at $end)"
    incr faults
  }
  puts $report [format "%-6d %-6d %-9d %s" $index [llength $traced] $inverted $result]
}
close $report
if {$faults} {
  error "Scan: $faults chains differ from their stitched order, see $build_dir/6_final.chains.rpt"
}

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing -exact
report_scene_timing $build_dir 6_final
report_check_types -max_slew -max_capacitance -violators > $build_dir/6_final.limits.rpt
report_clock_skew > $build_dir/6_final.skew.rpt
check_antennas -report_file $build_dir/6_final.antenna.rpt
report_cell_usage -verbose > $build_dir/6_final.cells.rpt
