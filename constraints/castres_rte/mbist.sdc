# ---------------------------------------------------------------------------
# mbist.sdc : top memory test mode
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

# Memory test: the clock muxes pass clk and shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Outside scan the tester holds the engines' scan clocks and every chain
# input low. The engines' views cannot see their own clock muxes, so the
# scan clock pins would otherwise stand unclocked.
set_case_analysis 0 [get_ports scan_clk_engine*]
set_case_analysis 0 [get_ports scan_in*]

# MBIST is granted, so the buffers and the engines' tables belong to the
# march controllers. The grant register has an inverted output, so its pin
# holds the complement there.
set grant_pin [get_pins -of_objects [get_cells u_mbist_control.grant*] -filter "direction == output"]
set_case_analysis [expr {[string match *QN [get_full_name $grant_pin]] ? 0 : 1}] $grant_pin

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous, and test_mode holds the synchronizers' test bypass
# off at its kit cell, so rst_n reaches only the synchronizers' clear pins:
# the top's, and each engine's behind its rst_n pin, whose view gives the
# recovery and removal of its synchronizer. The assertion needs no timing
# and the release is synchronized, so these paths are bounded by one clk
# period for the skew between the five synchronizers and have no hold check.
set reset_clears [all_registers -async_pins]
if {[llength [get_lib_cells -quiet */castres_engine]] > 0} {
  set reset_clears [concat $reset_clears [get_pins u_engine*/rst_n]]
}
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

set lane_clock clk
source [file join [file dirname [info script]] common.sdc]
