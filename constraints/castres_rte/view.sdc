# ---------------------------------------------------------------------------
# view.sdc : top timing view for the SoC, all modes
# ---------------------------------------------------------------------------

# The view serves the SoC in every mode, so every clock is defined and no
# mode is held by case analysis. Driver, derates, uncertainty and port
# budgets stay out, because the SoC applies its own.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. clock_period.sdc]
create_clock -name clk              -period $clk_period [get_ports clk]
create_clock -name tck              -period 40000 [get_ports tck]
create_clock -name scan_clk_top     -period  5000 [get_ports scan_clk_top]
create_clock -name scan_clk_engine0 -period  5000 [get_ports scan_clk_engine0]
create_clock -name scan_clk_engine1 -period  5000 [get_ports scan_clk_engine1]
create_clock -name scan_clk_engine2 -period  5000 [get_ports scan_clk_engine2]
create_clock -name scan_clk_engine3 -period  5000 [get_ports scan_clk_engine3]

# clk and the scan clocks never run together: test_mode selects one of them
# at the top's clock mux and at each engine's.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk_*]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_load  5 [all_outputs]
set_load 20 [get_ports east_*]

# No exception is set on rst_n: the timing model leaves out exceptions
# with -through or -to. Its arcs against clk therefore include the reset
# synchronizers' test bypass, which test_mode holds off in func.
