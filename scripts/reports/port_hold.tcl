# ---------------------------------------------------------------------------
# port_hold.tcl : the worst hold path at each data port of the top, timed
# as sign-off times it: engines by their views, one mode and one corner
# ---------------------------------------------------------------------------

# Environment: MODE, CORNER (SS or FF), SDC, SPEF, OUTPUT (a table:
# slack_ps, port, other_end) and the layout as flow/handoff/load.tcl takes
# it: DATABASE, FLAVOURS, MACROS, BLOCK_LEF, BLOCK_LIB.

source flow/handoff/load.tcl
source flow/castres_rte/port_hold.tcl

load_level $::env(CORNER)

# The budgets' reference register is picked when the constraints are read,
# so the wires come first, as in sign-off; they are read again afterwards
# because loads set by the constraints count only from the next reading.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set output [open $::env(OUTPUT) w]
puts $output "slack_ps\tport\tother_end"
foreach row [port_hold_paths] {
  puts $output [format "%.1f\t%s\t%s" {*}$row]
}
close $output
