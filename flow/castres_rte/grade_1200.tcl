# ---------------------------------------------------------------------------
# grade_1200.tcl : top settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Read at the end of setup.tcl when make builds the grade. clk runs at
# 833 ps (CLK_PERIOD_PS in flow/grade_1200.mk, read by the constraints);
# outline, pins, macro places, grid, scan and clock paths stay as at 1.0 GHz.

# Repairs may swap a cell on a failing path to its SLVT twin, as in the
# grade's engine, whose cells the power estimate reads too.
set flavours        {RVT LVT SLVT}
set engine_flavours {RVT LVT SLVT}
set repair_barred   {}

# IR estimate: the top's share of the grade's budget, and the memory
# figures scaled with the clock
set ir_share        0.018
set buffer_power_w  0.0024
set table_power_w   0.0012

# A gap beside an SLVT cell takes its implant, so the fill has SLVT cells too.
set filler_masters  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The hand-built clock paths may take SLVT buffers as well. With RVT and
# LVT alone the trim of the routed top found no swap that widened the
# narrowest shift gap past 999.07 ps (flat timing read 0.9991 ns at FF),
# and a third flavour gives each stage another step at SS against FF.
set path_flavours   {R L SL}

# What flat timing reads behind the grade's engine clock pins less what its
# views and insertion table give (engine_insertion.tcl). On the grade's
# first routed top, with the 1.0 GHz block's -0.65 and -0.10 ps, flat
# timing put the four engines' shift groups 0.5 to 0.6 ps later at SS and
# 0.0 to 0.1 ps later at FF than the flow did, and the gap from engine 3
# to the top read 0.9991 ns where the flow read 0.9998 ns.
set engine_correlation {SS -0.07 FF -0.05}

# The drop-in keeps every pin where the released top has it (release 1.4's
# ECO kept release 1.3's pins, so the base top's DEF serves). Placed by the
# pin placer, 57 of 144 pins moved.
set pin_source      build/castres_rte/final.def

# Repair aims 75 ps past zero at both corners, against 30 ps at 1.0 GHz.
# Flat timing of the grade read the east outputs at -19.7 ps where this
# flow read +51.3 ps: the port budget there counts from an engine register
# nearest the mean arrival, whose clock path shares only the clk port with
# the east registers, so the 5% derates on about 450 ps of insertion are
# not credited back (about 40 ps) as they are against a top register here.
set setup_margin    75
