# ---------------------------------------------------------------------------
# port_hold.tcl : the worst hold path at each data port of the top, timed
# as sign-off times it: engines by their views, one mode and one corner
# ---------------------------------------------------------------------------

# Environment: MODE, CORNER (SS or FF), SDC, ODB, SPEF, BLOCK_LEF,
# BLOCK_LIB, OUTPUT (a table: slack_ps, port, other_end).

source flow/common/libraries.tcl
source flow/castres_rte/port_hold.tcl

set flavours {RVT LVT}
read_physical_views $flavours fakeram7_2048x39
read_lef $::env(BLOCK_LEF)
read_timing_views $::env(CORNER) $flavours fakeram7_2048x39
read_liberty $::env(BLOCK_LIB)
read_db $::env(ODB)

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
