# ---------------------------------------------------------------------------
# grade_1200.tcl : engine settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Read at the end of setup.tcl when make builds the grade. clk runs at
# 833 ps (CLK_PERIOD_PS in flow/grade_1200.mk, read by the constraints);
# floorplan, pins, tables, scan and tree stay as at 1.0 GHz.

# SLVT twins have the footprints of the other flavours, so a swap on a
# failing path moves no cell and keeps the utilization. Synthesis still maps
# to RVT and LVT alone, and only the repairs after placement, which work
# from the worst paths, reach for SLVT.
set flavours            {RVT LVT SLVT}

# The drop-in keeps the released engine's outline, 84.24 um square with a
# core of 82.08 um, whatever the grade's synthesis gives. Sized by the
# utilization the core came out at 83.16 um, which moved every pin.
set fixed_core_side     82.08

# The drop-in keeps every pin where the released engine has it. Placed by
# the pin placer from the grade's own netlist, 127 of 138 pins moved.
set pin_source          build/castres_engine/final.def
