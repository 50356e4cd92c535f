# ---------------------------------------------------------------------------
# view.sdc : engine timing view for the top, all modes
# ---------------------------------------------------------------------------

# The view serves the top in every mode, so both clocks are defined and no
# mode is held by case analysis. Driver, derates, uncertainty and port
# budgets stay out: the top applies its own.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_period.sdc]
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# The two clocks never run together: test_mode selects one at the clock mux.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

set_load 5 [all_outputs]

# No exception is set on rst_n: the timing model leaves out exceptions
# with -through or -to. Its setup and hold arcs against clk therefore
# include the synchronizer's test bypass, which test_mode holds off in func,
# and the top's func constraints bound rst_n at the engine pins.
