# ---------------------------------------------------------------------------
# impl.sdc : engine synthesis and layout, functional and memory test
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

# Synthesis and layout build one netlist for both clk modes, so the clock
# mux passes clk and shift is off, but the grant is left free and the memory
# test paths are timed beside the functional ones.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

set budget_clock clk
source [file join [file dirname [info script]] common.sdc]
