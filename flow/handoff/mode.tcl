# ---------------------------------------------------------------------------
# mode.tcl : one mode's constraints as a single file
# ---------------------------------------------------------------------------

# Environment: CORNER, SPEF (of the final layout), SDC (the mode's file) and
# OUTPUT; see load.tcl for the layout.

source flow/handoff/load.tcl

load_level $::env(CORNER)

# Port budgets count from the mean register arrival of the routed trees,
# which needs the parasitics before the constraints.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(OUTPUT)
