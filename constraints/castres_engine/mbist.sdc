# ---------------------------------------------------------------------------
# mbist.sdc : engine memory test mode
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

# Memory test: the clock mux passes clk and the grant from the top hands both
# tables to the march controller.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports mbist_enable]

set budget_clock clk
source [file join [file dirname [info script]] common.sdc]
