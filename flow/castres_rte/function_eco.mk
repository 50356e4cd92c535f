# ---------------------------------------------------------------------------
# function_eco.mk : functional ECO of the routed top
# ---------------------------------------------------------------------------

# Release 1.4's functional ECO on the routed top of release 1.3, kept as it
# ran at commit eaa6f5e. The Makefile no longer includes it, because rtl/,
# model/ and tb/ hold the change and both levels are laid out from them.
#
# The base top (build/castres_rte) is built from rtl/ as released in 1.3 and
# stays untouched. The change, RTL and testbench alike, is a patch under
# eco/ that is applied to a copy of rtl/, model/ and tb/; the copy is
# synthesized, the registers whose logic changed are found, and their new
# cones are patched into the base top's final database. TOP_ECO_BUILD comes
# from the Makefile.
TOP_ECO_SRC    := $(TOP_ECO_BUILD)/src
TOP_ECO_PATCH  := eco/min_count.patch
TOP_ECO_STAMPS := $(TOP_ECO_BUILD)/stamps
TOP_ECO_RTL    := $(TOP_RTL:%=$(TOP_ECO_SRC)/%)
ECO_SCRIPTS    := scripts/eco

ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MACROS).lef $(ENGINE_LEF)
ECO_LIBERTY := $(foreach vt,$(FLAVOURS),$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib.gz))

.PHONY: top-eco top-eco-src top-eco-synth top-eco-gds top-eco-images top-eco-bench-negative

top-eco:       $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/design.json
top-eco-src:   $(TOP_ECO_SRC)/applied $(TOP_ECO_BUILD)/design.json
top-eco-synth: $(TOP_ECO_BUILD)/synth/synth.v
top-eco-gds:   $(TOP_ECO_BUILD)/final.gds

$(TOP_ECO_STAMPS) $(TOP_ECO_BUILD)/synth:
	mkdir -p $@

$(TOP_ECO_STAMPS)/%.sum: stamp-always | $(TOP_ECO_STAMPS)
	$(call top_stamp,$@,$(filter-out stamp-always $(TOP_ECO_STAMPS),$^))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

ECO_SOURCES := $(shell find rtl model tb -type f 2>/dev/null | sort)

$(TOP_ECO_STAMPS)/src.sum: $(ECO_SOURCES) $(TOP_ECO_PATCH)

# The patch must apply exactly, without fuzz or offset.
$(TOP_ECO_SRC)/applied: $(TOP_ECO_STAMPS)/src.sum
	rm -rf $(TOP_ECO_SRC)
	mkdir -p $(TOP_ECO_SRC)
	cp -r rtl model tb $(TOP_ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$(realpath $(TOP_ECO_SRC)) < $(TOP_ECO_PATCH) > $@.log
	! grep -q -i 'offset\|fuzz\|hunk.*failed' $@.log
	mv $@.log $@

$(TOP_ECO_RTL): $(TOP_ECO_SRC)/applied ;

# The sign-off configuration's design: design.json with its RTL, model and
# testbench taken from the patched copy
$(TOP_ECO_BUILD)/design.json: design.json $(TOP_ECO_SRC)/applied $(ECO_SCRIPTS)/design_copy.py
	python3 -B $(ECO_SCRIPTS)/design_copy.py --design design.json --prefix $(TOP_ECO_SRC)/ --output $@

# ---------------------------------------------------------------------------
# Synthesis of the changed RTL
# ---------------------------------------------------------------------------

$(TOP_ECO_BUILD)/synth/files.f: $(TOP_ECO_SRC)/applied | $(TOP_ECO_BUILD)/synth
	printf '%s\n' $(TOP_ECO_RTL) > $@

$(TOP_ECO_STAMPS)/synth.sum: $(TOP_ECO_BUILD)/synth/files.f $(TOP_ECO_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_VIEW)

$(TOP_ECO_BUILD)/synth/synth.v: $(TOP_ECO_STAMPS)/synth.sum
	$(call synthesize,$(TOP),$(TOP_ECO_BUILD)/synth,$(TOP_SDC_DIR)/impl.sdc,$(TOP_ECO_BUILD)/synth/files.f,$(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib) $(ENGINE_VIEW))

# ---------------------------------------------------------------------------
# Changed points and their cones
# ---------------------------------------------------------------------------

# Every register, macro and output whose logic differs between the two
# syntheses
$(TOP_ECO_STAMPS)/points.sum: $(TOP_BUILD)/synth/synth.v $(TOP_ECO_BUILD)/synth/synth.v \
                              $(ECO_SCRIPTS)/changed_points.py $(ECO_SCRIPTS)/netlist.py

$(TOP_ECO_BUILD)/7_function.points: $(TOP_ECO_STAMPS)/points.sum
	python3 -B $(ECO_SCRIPTS)/changed_points.py --base $(TOP_BUILD)/synth/synth.v --new $(TOP_ECO_BUILD)/synth/synth.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --output $@.tmp > $(TOP_ECO_BUILD)/7_function.points.log 2>&1 \
	  || { cat $(TOP_ECO_BUILD)/7_function.points.log; exit 1; }
	mv $@.tmp $@
	cat $(TOP_ECO_BUILD)/7_function.points.log

$(TOP_ECO_STAMPS)/edits.sum: $(TOP_ECO_BUILD)/7_function.points $(TOP_BUILD)/synth/synth.v $(TOP_ECO_BUILD)/synth/synth.v \
                             $(TOP_BUILD)/final.v $(ECO_SCRIPTS)/cone_patch.py $(ECO_SCRIPTS)/netlist.py

$(TOP_ECO_BUILD)/7_function.edits: $(TOP_ECO_STAMPS)/edits.sum
	python3 -B $(ECO_SCRIPTS)/cone_patch.py --base $(TOP_BUILD)/synth/synth.v --new $(TOP_ECO_BUILD)/synth/synth.v \
	  --layout $(TOP_BUILD)/final.v --points $(TOP_ECO_BUILD)/7_function.points --lef $(ECO_LEFS) \
	  --output $@.tmp > $(TOP_ECO_BUILD)/7_function.edits.log 2>&1 || { cat $(TOP_ECO_BUILD)/7_function.edits.log; exit 1; }
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Patched layout
# ---------------------------------------------------------------------------

$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

$(TOP_ECO_STAMPS)/7_function.sum: $(TOP_ECO_BUILD)/7_function.edits $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
                                  $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) $(TOP_FLOW)/function_eco.tcl

$(TOP_ECO_BUILD)/7_function.odb: $(TOP_ECO_STAMPS)/7_function.sum
	EDITS=$(TOP_ECO_BUILD)/7_function.edits ECO_DIR=$(TOP_ECO_BUILD) \
	  $(call layout,$(TOP_FLOW)/function_eco.tcl,$(TOP_ECO_BUILD)/7_function.log)
$(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.v $(TOP_ECO_BUILD)/7_function.spef \
  $(TOP_ECO_BUILD)/7_function.before.timing.rpt $(TOP_ECO_BUILD)/7_function.after.timing.rpt: $(TOP_ECO_BUILD)/7_function.odb ;

$(TOP_ECO_STAMPS)/final_gds.sum: $(TOP_ECO_BUILD)/final.def $(ENGINE_GDS) $(ENGINE_LEF) $(TOP_FLOW)/gds.py

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_STAMPS)/final_gds.sum
	python3 $(TOP_FLOW)/gds.py --def $(TOP_ECO_BUILD)/final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --block $(ENGINE_GDS) \
	  --allow-empty fake --output $@ > $(TOP_ECO_BUILD)/final.gds.log 2>&1 || { cat $(TOP_ECO_BUILD)/final.gds.log; exit 1; }

# Pictures of the patched top and of its new cells, by the open viewer
top-eco-images: $(TOP_ECO_BUILD)/7_function.png

$(TOP_ECO_BUILD)/7_function.png: $(TOP_ECO_BUILD)/7_function.odb $(TOP_FLOW)/eco_images.tcl
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(TOP_ECO_BUILD) EDITS=$(TOP_ECO_BUILD)/7_function.edits \
	  $(VIEWER) -no_init -no_splash -exit $(TOP_FLOW)/eco_images.tcl > $(TOP_ECO_BUILD)/7_function.image.log 2>&1
$(TOP_ECO_BUILD)/7_function.def: $(TOP_ECO_BUILD)/7_function.odb ;

# ---------------------------------------------------------------------------
# The released top
# ---------------------------------------------------------------------------

# Sign-off, the own checks, the reports and the hand-off take the patched
# top; its sign-off runs keep the top's name. The base stays a
# prerequisite of make signoff, as the start of the ECO and of [frozen].
# A speed grade builds its top afresh and keeps the plain settings.
ifeq ($(GRADE),)
SIGNOFF_CONFIG_$(TOP) := signoff/$(TOP)_eco.toml
SIGNOFF_TOP_DEF       := $(TOP_ECO_BUILD)/final.def
SIGNOFF_FINAL         := $(ENGINE_BUILD)/final.gds $(TOP_BUILD)/final.gds $(TOP_BUILD)/4_ir.rpt \
                         $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/design.json
HOLD_TOP_ODB          := $(TOP_ECO_BUILD)/7_function.odb
HOLD_TOP_SPEF         := $(TOP_ECO_BUILD)/7_function.spef
IR_DEF_$(TOP)         := $(TOP_ECO_BUILD)/final.def
HANDOFF_TOP_DB        := $(TOP_ECO_BUILD)/7_function.odb
HANDOFF_TOP_GDS       := $(TOP_ECO_BUILD)/final.gds
HANDOFF_TOP_NETLIST   := $(TOP_ECO_BUILD)/final.v
HANDOFF_CHANGE        := eco/min_count.patch
SIZES_TOP_DEF         := $(TOP_ECO_BUILD)/final.def
SIZES_TOP_SYNTH       := $(TOP_ECO_BUILD)/synth/synth.v
endif

# ---------------------------------------------------------------------------
# The patched testbench on release 1.3's RTL
# ---------------------------------------------------------------------------

# The runs that the change touches must fail with the merge hub of release
# 1.3 in place of the patched one, and with the patched one they pass in
# the bench (CI's function check of the top).
TOP_ECO_NEGATIVE := $(TOP_ECO_BUILD)/negative
ECO_CHANGED_RUNS := extremes config

top-eco-bench-negative: $(TOP_ECO_SRC)/applied
	rm -rf $(TOP_ECO_NEGATIVE)
	mkdir -p $(TOP_ECO_NEGATIVE)
	cp -r $(TOP_ECO_SRC)/rtl $(TOP_ECO_SRC)/model $(TOP_ECO_SRC)/tb $(TOP_ECO_NEGATIVE)/
	cp rtl/top/castres_merge_hub.sv $(TOP_ECO_NEGATIVE)/rtl/top/
	if bash $(TOP_ECO_NEGATIVE)/tb/run_verilator.sh $(ECO_CHANGED_RUNS) > $(TOP_ECO_NEGATIVE)/runs.log 2>&1; then \
	  echo "FAIL the patched testbench passed release 1.3's merge hub"; exit 1; \
	fi
	for run in $(ECO_CHANGED_RUNS); do grep -q "^$$run .*FAIL" $(TOP_ECO_NEGATIVE)/runs.log || { cat $(TOP_ECO_NEGATIVE)/runs.log; exit 1; }; done
	grep -h FAILED $(TOP_ECO_NEGATIVE)/build/bench/verilator/*.log
	@echo "PASS the patched testbench fails on release 1.3's merge hub in $(ECO_CHANGED_RUNS)"

# ---------------------------------------------------------------------------
# Slack of the patched top against its start
# ---------------------------------------------------------------------------

# The ECO stage times every scene on the start's extracted wires before its
# edits and on its own extraction after them. No scene may lose more than
# 5 ps of setup or hold.
ECO_SCENES      := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(mode)_$(corner)))
ECO_TIMING_FROM := $(TOP_ECO_BUILD)/7_function.before.timing.rpt
ECO_TIMING_TO   := $(TOP_ECO_BUILD)/7_function.after.timing.rpt

# $(call eco_timing,after)
eco_timing = $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/judge_eco_timing.py --before $(ECO_TIMING_FROM) --after $(1) \
	--margin 5 --scenes $(ECO_SCENES)

signoff-eco-timing: $(OWN)/eco_timing.rpt

$(OWN)/eco_timing.rpt: $(ECO_TIMING_FROM) $(ECO_TIMING_TO) $(SIGNOFF_SCRIPTS)/judge_eco_timing.py
	@mkdir -p $(@D)
	@$(call judged,$(call eco_timing,$(ECO_TIMING_TO)))

# A patched top whose func_FF hold is 6 ps worse than its start's must fail.
signoff-eco-timing-negative: $(ECO_TIMING_FROM) | $(OWN)/negative
	awk '$$1 == "func_FF" { $$4 = sprintf("%.1f", $$4 - 6) } { print }' $(ECO_TIMING_FROM) > $(OWN)/negative/eco_timing.rpt
	if $(call eco_timing,$(OWN)/negative/eco_timing.rpt) > $(OWN)/negative/eco_timing.log; then \
	  echo "FAIL the ECO timing check passed a 6 ps loss of hold"; exit 1; \
	fi
	grep -q 'func_FF hold 6.0 ps worse' $(OWN)/negative/eco_timing.log
	@echo "PASS the ECO timing check fails on a 6 ps loss of hold: $$(tail -1 $(OWN)/negative/eco_timing.log | cut -c1-100)"
