# ---------------------------------------------------------------------------
# common.sdc : top environment, port budgets and crossings
# ---------------------------------------------------------------------------

# Sourced by each mode file once its clocks, uncertainties and case analysis
# are set. The mode file names the clock of the top's own registers in
# lane_clock: clk in the functional modes, scan_clk_top in the scan modes.

set lane_period [get_property [get_clocks $lane_clock] period]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_load  5 [all_outputs]
set_load 20 [get_ports east_*]

if {![info exists ::castres_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The sample buffers have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

# The front end abuts on the west, the decoder sits across a channel east.
# Their budgets hold in the functional modes. In the scan modes the lanes
# carry test data, which the tester neither sends nor reads on the lane
# clock, so they are bounded by 40% of the scan period alone. The budgets
# count from the register nearest the mean clock arrival at the corner timed.
if {$lane_clock eq "clk"} {
  set outside [at_mean_arrival $lane_clock]
  set_input_delay  {*}$outside -max 400 [get_ports west_*]
  set_input_delay  {*}$outside -min 0   [get_ports west_*]
  set_output_delay {*}$outside -max 500 [get_ports east_*]
  set_output_delay {*}$outside -min 0   [get_ports east_*]
} else {
  set lane_bound [expr {0.40 * $lane_period}]
  set_max_delay $lane_bound -ignore_clock_latency -from [get_ports west_*]
  set_max_delay $lane_bound -ignore_clock_latency -to   [get_ports east_*]
  set_false_path -hold -from [get_ports west_*]
  set_false_path -hold -to   [get_ports east_*]
}

# ---------------------------------------------------------------------------
# Test access port
# ---------------------------------------------------------------------------

# 40% of the tck period on each side. tdo leaves on the falling edge, which
# the budget against the rising edge leaves half a period for.
set jtag_budget [expr {0.40 * [get_property [get_clocks tck] period]}]
set jtag [at_mean_arrival tck]
set_input_delay  {*}$jtag -max $jtag_budget [get_ports {tms tdi}]
set_input_delay  {*}$jtag -min 0            [get_ports {tms tdi}]
set_output_delay {*}$jtag -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0            [get_ports tdo]

# trst_n is asynchronous and resets only the TAP. It is bounded by the JTAG
# budget and has no hold check.
set_max_delay $jtag_budget -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ---------------------------------------------------------------------------
# Crossings between tck and the top's own clock
# ---------------------------------------------------------------------------

# The MBIST request, start and invert bits enter the lane clock through
# two-stage synchronizers, and grant and done leave it the same way. The fail
# bits are read only once done is seen on tck. Each crossing is bounded by
# the lane clock's period, so a synchronizer never waits on a long wire, and
# has no hold check.
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $lane_clock]
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $lane_clock]
set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks tck]
