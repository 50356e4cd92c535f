# ---------------------------------------------------------------------------
# clock_period.sdc : period of clk for each speed grade
# ---------------------------------------------------------------------------

# The 1.0 GHz block runs clk at 1000 ps. The 1.2 GHz grade sets
# CLK_PERIOD_PS to 833 in its make settings and its sign-off configuration,
# and every other constraint stays as it is.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
