# ---------------------------------------------------------------------------
# insertion.tcl : engine insertion delay for the top's clock balance
# ---------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/castres_engine/setup.tcl

set corner_files [read_corner_views $timing_corners $flavours $table_master]
read_physical_views $flavours $table_master
load_stage $build_dir 6_final

set_platform_wires
set_wire_rc -clock -layer $clock_layer

# The constraints drive the clock pins as the top's tree does.
set ::castres_insertion 1
set ::clock_tree_built 1
read_scenes constraints/$design {func shift} $corner_files
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -exact

# The insertion grows with the transition at the clock pins, by about a
# third of it at SS and a quarter at FF, and the top's tree gives each
# engine's pins their own (17 to 24 ps at SS, 8 to 13 ps at FF on the
# routed top). The table spans them, and the top reads the insertion at
# each pin's own transition.
set insertion_transitions {4 8 12 16 20 24 28 32}
file delete $build_dir/insertion.txt
foreach transition $insertion_transitions {
  foreach mode {func shift} {
    set_mode $mode
    set_input_transition $transition [get_ports {clk scan_clk}]
  }
  report_insertion $build_dir/insertion.txt $transition
}
