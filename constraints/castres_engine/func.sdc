# ---------------------------------------------------------------------------
# func.sdc : engine functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_period.sdc]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: the clock mux passes clk, shift is off and the tables
# belong to the datapath.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports mbist_enable]

set budget_clock clk
source [file join [file dirname [info script]] common.sdc]
