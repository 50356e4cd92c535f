# ---------------------------------------------------------------------------
# impl.sdc : top synthesis and layout, functional and memory test
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_period.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks tck]
set_clock_uncertainty -hold    8 [get_clocks tck]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Synthesis and layout build one netlist for both clk modes, so the clock
# muxes pass clk and shift is off, but the grant is left free and the memory
# test paths are timed beside the functional ones.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Outside scan the tester holds the engines' scan clocks and every chain
# input low. The engines' views cannot see their own clock muxes, so the
# scan clock pins would otherwise stand unclocked.
set_case_analysis 0 [get_ports scan_clk_engine*]
set_case_analysis 0 [get_ports scan_in*]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the synchronizers of the top and of
# each engine. It is bounded by one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set lane_clock clk
source [file join [file dirname [info script]] common.sdc]
