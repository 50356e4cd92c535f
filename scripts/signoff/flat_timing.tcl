# ---------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner timed across the hierarchy
# ---------------------------------------------------------------------------

# Environment: MODE, CORNER (SS or FF), SDC, TOP_NETLIST, TOP_SPEF,
# BLOCK_NETLIST, BLOCK_SPEF, BLOCK_INSTANCES, MACROS, REPORT, ARRIVALS.
# Beside ARRIVALS (NAME.tsv) go NAME.setup.rpt, NAME.hold.rpt and
# NAME.ports.tsv, the worst hold path at each data port.

source flow/common/libraries.tcl
source flow/common/arrivals.tcl
source flow/castres_rte/port_hold.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The kit holds two SIMPLE RVT files at FF. The older one, which the
# platform's own flow reads, is kept, so that each cell has one view.
set seen {}
foreach file [cell_libraries $corner {RVT LVT SLVT}] {
  regexp {asap7sc7p5t_([A-Z]+_[A-Z]+_[A-Z]+)_} [file tail $file] -> group
  if {[dict exists $seen $group]} {
    continue
  }
  dict set seen $group $file
  read_liberty $file
}
foreach file [macro_libraries $::env(MACROS)] {
  read_liberty $file
}
# Netlists alone: each engine links from its own gates
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design castres_rte

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

# Port budgets count from the mean clock arrival of the built trees, which
# needs the parasitics before the constraints. A load set afterwards is
# timed only once they are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The engines' tables have a typical view only. The top's constraints
# cannot name them, so the engines' own derate is applied here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

read_parasitics

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

# The timer's own figures are in seconds.
set setup [picoseconds [sta::worst_slack_cmd max]]
set hold  [picoseconds [sta::worst_slack_cmd min]]

# Flops of every clock, for the shift groups' shares
set flops 0
foreach register [all_registers -edge_triggered] {
  set cell [get_property $register ref_name]
  if {![string match *fake* $cell] && ![string match ICG* $cell]} {
    incr flops
  }
}

# The worst hold path at each data port
set port_rows [port_hold_paths]
set port_hold [expr {[llength $port_rows] ? [lindex $port_rows 0 0] : "none"}]

set report [open $::env(REPORT) w]
puts $report [format "%-24s %s" mode $mode]
puts $report [format "%-24s %s" corner $corner]
puts $report [format "%-24s %d" registers [llength [all_registers]]]
puts $report [format "%-24s %d" flops $flops]
puts $report [format "%-24s %.1f" "setup wns ps" $setup]
puts $report [format "%-24s %.1f" "hold wns ps" $hold]
puts $report [format "%-24s %.1f" "setup tns ps" [picoseconds [sta::total_negative_slack_cmd max]]]
puts $report [format "%-24s %.1f" "hold tns ps" [picoseconds [sta::total_negative_slack_cmd min]]]
puts $report [format "%-24s %s" "port hold wns ps" [expr {$port_hold eq "none" ? $port_hold : [format %.1f $port_hold]}]]
close $report

set paths [file rootname $::env(ARRIVALS)]
set ports [open $paths.ports.tsv w]
puts $ports "slack_ps\tport\tother_end"
foreach row $port_rows {
  puts $ports [format "%.1f\t%s\t%s" {*}$row]
}
close $ports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.hold.rpt

# ---------------------------------------------------------------------------
# Register clock arrivals
# ---------------------------------------------------------------------------

# One line for each register clock pin and clock edge that reaches it
# (pin_arrivals). Clock gates are no sinks.
set arrivals [open $::env(ARRIVALS) w]
puts $arrivals "clock\tlevel\tkind\tedge_ps\tarrival_ps\tpin"
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach instance $::env(BLOCK_INSTANCES) {
    if {[string first $instance/ $name] == 0} {
      set level $instance
    }
  }
  set kind [expr {[string match *fake* $cell] ? "macro" : "flop"}]
  foreach entry [pin_arrivals $pin] {
    lassign $entry clock edge_time arrival
    puts $arrivals [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $clock $level $kind $edge_time $arrival $name]
  }
}
close $arrivals
