# ---------------------------------------------------------------------------
# common.sdc : engine environment and port budgets
# ---------------------------------------------------------------------------

# Sourced by each mode file once its clock, uncertainty and case analysis are
# set. The mode file names the clock in force in budget_clock.

set budget_period [get_property [get_clocks $budget_clock] period]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_load 5 [all_outputs]

# The timing views for the top are written without the driver, because the
# characterization would otherwise fold its delay into every arc.
#
# The insertion delay that the top balances its shift groups to is taken
# with the clock pins at the transition of the top's tree there (13 to 26 ps
# at SS, 7 to 13 ps at FF on the routed top) and no driver. The top counts
# its last clock buffer itself, and a BUFx2 here added 16 ps (SS) and 7 ps
# (FF) to that figure.
if {[info exists ::castres_insertion]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_input_transition 18 [get_ports {clk scan_clk}]
} elseif {![info exists ::castres_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The tables have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Boundary budgets
# ---------------------------------------------------------------------------

# Every engine port is registered inside the engine, so the engine side of a
# crossing is a wire and a port buffer. The top side holds a register, the
# route across a channel and its repeaters, so it gets 60% of the period and
# the engine keeps 40%.
set top_share    0.60
set engine_share 0.40

set top_budget    [expr {$top_share * $budget_period}]
set engine_budget [expr {$engine_share * $budget_period}]

set data_inputs  [get_ports -filter "direction == input" {lane_* table_* target_* mbist_start mbist_invert scan_in*}]
set data_outputs [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $budget_clock]

set_input_delay  {*}$outside -max $top_budget $data_inputs
set_input_delay  {*}$outside -min 0           $data_inputs
set_output_delay {*}$outside -max $top_budget $data_outputs
set_output_delay {*}$outside -min 0           $data_outputs

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# In the scan modes the synchronizer is bypassed and the tester drives rst_n
# as a timed input on the scan clock. In the functional modes it is
# asynchronous and reaches only the synchronizer's clear pins, so those paths
# keep the engine share of the period as a bound and have no hold check.
# The bypass is a kit cell that case analysis on test_mode holds off there.
if {$budget_clock eq "scan_clk"} {
  set_input_delay {*}$outside -max $top_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0           [get_ports rst_n]
} else {
  set_max_delay $engine_budget -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
  set_false_path -hold -from [get_ports rst_n]
}
