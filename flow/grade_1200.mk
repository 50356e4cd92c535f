# ---------------------------------------------------------------------------
# grade_1200.mk : make settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Read by the Makefile when GRADE is 1200. The levels keep their modules,
# instance names, ports, outlines, pins and macro places; each level's
# grade_1200.tcl holds its layout settings.

# clk at 833 ps, read by every constraint file (constraints/clock_period.sdc)
export CLK_PERIOD_PS := 833

# The layout sessions read the level's grade_1200.tcl after its setup.tcl.
export CASTRES_GRADE := $(GRADE)

# Each level's pins are copied from the released layout, which a make
# without the grade's settings builds (or finds up to date) first. The top
# waits for the engine, so that the two never build the same folder. The
# grade's exported settings are taken out of its environment, the engine's
# insertion table among them.
RELEASED_ENGINE_DEF := build/$(ENGINE)/final.def
RELEASED_TOP_DEF    := build/$(TOP)/final.def
released_make = env -u CLK_PERIOD_PS -u CASTRES_GRADE -u ENGINE_INSERTION $(MAKE) --no-print-directory GRADE=

$(RELEASED_ENGINE_DEF): FORCE
	$(released_make) $@

$(RELEASED_TOP_DEF): $(RELEASED_ENGINE_DEF) FORCE
	$(released_make) $@

# The layout sessions read the level's grade_1200.tcl, which names the
# released layout whose pins it copies.
GRADE_ENGINE_SETTINGS := flow/castres_engine/grade_$(GRADE).tcl $(RELEASED_ENGINE_DEF)
GRADE_TOP_SETTINGS    := flow/castres_rte/grade_$(GRADE).tcl $(RELEASED_TOP_DEF)

# Synthesis maps to RVT and LVT as at 1.0 GHz. The layout's repairs may
# swap a cell on a failing path to its SLVT twin, which has the same
# footprint, so the GDS merges and the checks read all three flavours.
LAYOUT_FLAVOURS := RVT LVT SLVT

# Design descriptions with clk at the grade's period
ENGINE_DESIGN     := $(ENGINE_BUILD)/design.json
TOP_DESIGN        := $(TOP_BUILD)/design.json
TOP_EARLY_NETLIST := $(TOP_BUILD)/synth/synth.v

$(ENGINE_DESIGN): designs/$(ENGINE).json scripts/grade/design_period.py
	mkdir -p $(@D)
	python3 -B scripts/grade/design_period.py --design $< --clock clk --period-ps $(CLK_PERIOD_PS) --output $@

$(TOP_DESIGN): design.json scripts/grade/design_period.py
	mkdir -p $(@D)
	python3 -B scripts/grade/design_period.py --design $< --clock clk --period-ps $(CLK_PERIOD_PS) --output $@

# Reports and hand-off of the grade: its IR shares and its name in the
# hand-off manifest
IR_LIMIT_$(ENGINE_LEVEL) := 0.6
IR_LIMIT_$(TOP_LEVEL)    := 1.8
HANDOFF_GRADE            := 1.2 GHz grade (castres_engine_1200, castres_rte_1200), clk 0.833 ns
