# ---------------------------------------------------------------------------
# Makefile : Castres-RTE implementation flow and its checks
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Speed grade: empty builds the 1.0 GHz block. GRADE=1200 builds the
# 1.2 GHz grade of the same design, whose levels, build folders and
# sign-off runs carry the suffix _1200 (flow/grade_1200.mk).
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

ENGINE       := castres_engine
ENGINE_LEVEL := $(ENGINE)$(GRADE_SUFFIX)
ENGINE_BUILD := build/$(ENGINE_LEVEL)
ENGINE_FLOW  := flow/$(ENGINE)
ENGINE_SDC   := constraints/$(ENGINE)
ENGINE_MODES := func shift capture mbist
CORNERS      := SS TT FF

ENGINE_MACROS := fakeregfile_64x64
ENGINE_CLOCKS := clk scan_clk

# The package first, then the shared wrappers the engine uses, then its own.
COMMON_RTL := rtl/common/castres_pkg.sv \
              $(filter-out %/castres_pkg.sv %/castres_sample_ram.sv,$(sort $(wildcard rtl/common/*.sv)))
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))

FLOW_COMMON := $(wildcard flow/common/*.tcl)
ENGINE_SDC_FILES := $(wildcard $(ENGINE_SDC)/*.sdc)

TOP          := castres_rte
TOP_LEVEL    := $(TOP)$(GRADE_SUFFIX)
TOP_BUILD    := build/$(TOP_LEVEL)
TOP_SDC_DIR  := constraints/$(TOP)
TOP_MODES    := func shift capture mbist
TOP_MACROS   := fakeram7_2048x39

# The engine is a hardened block at the top: its RTL stays out, and its
# timing view at SS stands in for it.
TOP_RTL := rtl/common/castres_pkg.sv \
           $(filter-out %/castres_pkg.sv %/castres_table_ram.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv))
ENGINE_VIEW := $(ENGINE_BUILD)/views/$(ENGINE)_SS.lib

# The top's synthesis reads TOP_SYNTH_RTL. The GDS merges and the checks
# take the cells of LAYOUT_FLAVOURS at the engine and TOP_LAYOUT_FLAVOURS at
# the top, whose hand-built clock stages may take SLVT twins of the
# synthesized RVT and LVT cells.
TOP_SYNTH_RTL       := $(TOP_RTL)
LAYOUT_FLAVOURS     := $(FLAVOURS)
TOP_LAYOUT_FLAVOURS  = $(LAYOUT_FLAVOURS) $(filter-out $(LAYOUT_FLAVOURS),SLVT)

# Design descriptions and the top's netlist for the early check
ENGINE_DESIGN     := designs/$(ENGINE).json
TOP_DESIGN        := design.json
TOP_EARLY_NETLIST := $(TOP_BUILD)/synth/synth.v
SIGNOFF_CONFIG_$(ENGINE_LEVEL) := signoff/$(ENGINE_LEVEL).toml
SIGNOFF_CONFIG_$(TOP_LEVEL)    := signoff/$(TOP_LEVEL).toml

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

.PHONY: all engine engine-synth engine-floorplan engine-place engine-clock engine-route \
        engine-final engine-gds engine-views engine-checks engine-constraints engine-layout \
        engine-floorplan-check engine-floorplan-negative engine-equiv engine-final-equiv \
        engine-early engine-ci clean-engine top-synth top-constraints top-early ci

all: engine-ci

engine: engine-views engine-gds engine-final-equiv $(ENGINE_BUILD)/insertion.txt

# ---------------------------------------------------------------------------
# Stage inputs by content
# ---------------------------------------------------------------------------

# A stage depends on a list of its inputs' checksums, which is written anew
# only when a checksum changes. A stage then reruns on new content, not on a
# new date. The list's recipe runs on every call, so make -n shows every
# stage behind it as due.
.PHONY: FORCE
FORCE:

ENGINE_SUMS := $(ENGINE_BUILD)/sums

# $(call input_sums,name,inputs)
define input_sums
$(ENGINE_SUMS)/$(1).sum: $(2) FORCE | $(ENGINE_SUMS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(ENGINE_SUMS):
	mkdir -p $@

ENGINE_SETTINGS  := $(ENGINE_FLOW)/setup.tcl $(FLOW_COMMON) $(GRADE_ENGINE_SETTINGS)
ENGINE_IMPL_SDC  := $(ENGINE_SDC)/impl.sdc $(ENGINE_SDC)/common.sdc constraints/clock_period.sdc
ENGINE_MODE_SDC  := $(ENGINE_MODES:%=$(ENGINE_SDC)/%.sdc) $(ENGINE_IMPL_SDC)

$(eval $(call input_sums,synth,$(ENGINE_BUILD)/synth/files.f $(ENGINE_RTL) $(ENGINE_IMPL_SDC) tools/synth.tcl))
$(eval $(call input_sums,2_floorplan,$(ENGINE_BUILD)/synth/synth.v $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_SETTINGS) $(ENGINE_IMPL_SDC)))
$(eval $(call input_sums,2_scan,$(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_FLOW)/eco.tcl $(ENGINE_SETTINGS)))
$(eval $(call input_sums,3_place,$(ENGINE_BUILD)/2_scan.odb $(ENGINE_FLOW)/place.tcl $(ENGINE_FLOW)/stitch.tcl $(ENGINE_SETTINGS) $(ENGINE_IMPL_SDC)))
$(eval $(call input_sums,4_clock,$(ENGINE_BUILD)/3_place.odb $(ENGINE_FLOW)/clock.tcl $(ENGINE_SETTINGS) $(ENGINE_MODE_SDC)))
$(eval $(call input_sums,5_route,$(ENGINE_BUILD)/4_clock.odb $(ENGINE_FLOW)/route.tcl $(ENGINE_SETTINGS) $(ENGINE_MODE_SDC)))
$(eval $(call input_sums,6_final,$(ENGINE_BUILD)/5_route.odb $(ENGINE_FLOW)/final.tcl $(ENGINE_SETTINGS) $(ENGINE_MODE_SDC)))
$(eval $(call input_sums,insertion,$(ENGINE_BUILD)/6_final.odb $(ENGINE_FLOW)/insertion.tcl $(ENGINE_SETTINGS) $(ENGINE_MODE_SDC)))
$(eval $(call input_sums,views,$(ENGINE_BUILD)/6_final.odb $(ENGINE_FLOW)/views.tcl $(ENGINE_SETTINGS) $(ENGINE_SDC)/view.sdc constraints/clock_period.sdc))
$(eval $(call input_sums,gds,$(ENGINE_BUILD)/final.def))

# ---------------------------------------------------------------------------
# Engine synthesis
# ---------------------------------------------------------------------------

engine-synth: $(ENGINE_BUILD)/synth/synth.v

$(ENGINE_BUILD)/synth/files.f: $(ENGINE_RTL) | $(ENGINE_BUILD)/synth
	printf '%s\n' $(ENGINE_RTL) > $@

$(ENGINE_BUILD)/synth/synth.v: $(ENGINE_SUMS)/synth.sum
	$(call synthesize,$(ENGINE),$(ENGINE_BUILD)/synth,$(ENGINE_SDC)/impl.sdc,$(ENGINE_BUILD)/synth/files.f,$(ENGINE_MACROS:%=$(ASAP7_LIBS)/%.lib))

$(ENGINE_BUILD)/synth $(ENGINE_BUILD)/equiv/inputs $(ENGINE_BUILD)/equiv_final/inputs $(ENGINE_BUILD)/checks:
	mkdir -p $@

# ---------------------------------------------------------------------------
# Engine layout
# ---------------------------------------------------------------------------

engine-floorplan: $(ENGINE_BUILD)/2_floorplan.odb
engine-place:     $(ENGINE_BUILD)/3_place.odb
engine-clock:     $(ENGINE_BUILD)/4_clock.odb
engine-route:     $(ENGINE_BUILD)/5_route.odb
engine-final:     $(ENGINE_BUILD)/6_final.odb

$(ENGINE_BUILD)/2_floorplan.odb: $(ENGINE_SUMS)/2_floorplan.sum
	$(call layout,$(ENGINE_FLOW)/floorplan.tcl,$(ENGINE_BUILD)/2_floorplan.log)

$(ENGINE_BUILD)/2_scan.odb: $(ENGINE_SUMS)/2_scan.sum
	$(call layout,$(ENGINE_FLOW)/eco.tcl,$(ENGINE_BUILD)/2_scan.log)

# Placement also stitches the scan chains.
$(ENGINE_BUILD)/3_place.odb: $(ENGINE_SUMS)/3_place.sum
	$(call layout,$(ENGINE_FLOW)/place.tcl,$(ENGINE_BUILD)/3_place.log)

$(ENGINE_BUILD)/4_clock.odb: $(ENGINE_SUMS)/4_clock.sum
	$(call layout,$(ENGINE_FLOW)/clock.tcl,$(ENGINE_BUILD)/4_clock.log)

$(ENGINE_BUILD)/5_route.odb: $(ENGINE_SUMS)/5_route.sum
	$(call layout,$(ENGINE_FLOW)/route.tcl,$(ENGINE_BUILD)/5_route.log)

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_SUMS)/6_final.sum
	$(call layout,$(ENGINE_FLOW)/final.tcl,$(ENGINE_BUILD)/6_final.log)

# Each stage writes its DEF with the database, placement its netlist and the
# scan chains, and the last stage the final layout and netlist.
$(ENGINE_BUILD)/%.def: $(ENGINE_BUILD)/%.odb ;
$(ENGINE_BUILD)/3_place.v $(ENGINE_BUILD)/scan_chains.txt $(ENGINE_BUILD)/scan_inversion.txt: $(ENGINE_BUILD)/3_place.odb ;
$(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v: $(ENGINE_BUILD)/6_final.odb ;

# The insertion delay behind each clock pin, for the top's clock balance
$(ENGINE_BUILD)/insertion.txt: $(ENGINE_SUMS)/insertion.sum
	$(call layout,$(ENGINE_FLOW)/insertion.tcl,$(ENGINE_BUILD)/insertion.log)

# ---------------------------------------------------------------------------
# Engine GDS
# ---------------------------------------------------------------------------

# The final DEF with the platform's cell layouts, merged in KLayout. The
# tables have no layout of their own in the platform, so they stay empty.
KLAYOUT        ?= klayout
ENGINE_GDS     := $(ENGINE_BUILD)/final.gds
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ENGINE_LEFS    := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(LAYOUT_FLAVOURS),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
                  $(ENGINE_MACROS:%=$(ASAP7_PLATFORM)/lef/%.lef)
ENGINE_LAYOUTS := $(foreach vt,$(LAYOUT_FLAVOURS),$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

engine-gds: $(ENGINE_GDS)

# The technology file names its LEF files from the DEF's real folder.
$(ENGINE_GDS): $(ENGINE_SUMS)/gds.sum
	mkdir -p $(ENGINE_BUILD)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ENGINE_BUILD)/gds/asap7.lyt --lef-files $(ENGINE_LEFS) --reference-dir $$(realpath $(ENGINE_BUILD))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(ENGINE) \
	  -rd in_def=$$(realpath $(ENGINE_BUILD))/final.def -rd in_files="$(ENGINE_LAYOUTS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ENGINE_BUILD)/gds/asap7.lyt -rd out_file=$(ENGINE_BUILD)/gds/$(ENGINE).gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE_BUILD)/gds/merge.log 2>&1
	mv $(ENGINE_BUILD)/gds/$(ENGINE).gds $@

# ---------------------------------------------------------------------------
# Engine views
# ---------------------------------------------------------------------------

# Abstract and one timing view a corner from the routed engine, for the top.
engine-views: $(foreach corner,$(CORNERS),$(ENGINE_BUILD)/views/$(ENGINE)_$(corner).lib)

$(ENGINE_BUILD)/views/$(ENGINE)_%.lib: $(ENGINE_SUMS)/views.sum
	mkdir -p $(@D)
	CORNER=$* $(call layout,$(ENGINE_FLOW)/views.tcl,$(ENGINE_BUILD)/views/$*.log)

$(ENGINE_BUILD)/views/$(ENGINE).lef: $(ENGINE_BUILD)/views/$(ENGINE)_SS.lib ;

# ---------------------------------------------------------------------------
# Engine checks
# ---------------------------------------------------------------------------

ENGINE_CHECK_ENV := SETTINGS=$(ENGINE_FLOW)/setup.tcl STAGE=$(ENGINE_BUILD)/3_place

engine-checks: engine-constraints engine-layout engine-floorplan-check engine-floorplan-negative

# Each mode's constraints on the placed engine: every name matches, and every
# endpoint is constrained in some mode.
engine-constraints: $(ENGINE_BUILD)/checks/constraints.rpt

$(ENGINE_BUILD)/checks/constraints.rpt: $(ENGINE_MODES:%=$(ENGINE_BUILD)/checks/constraints_%.rpt) scripts/check_modes.py
	python3 scripts/check_modes.py $(filter %.rpt,$^) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(ENGINE_BUILD)/checks/constraints_%.rpt: $(ENGINE_BUILD)/3_place.odb $(ENGINE_SDC)/%.sdc $(ENGINE_SDC)/common.sdc constraints/clock_period.sdc scripts/check_constraints.tcl | $(ENGINE_BUILD)/checks
	DESIGN=$(ENGINE) STAGE=$(ENGINE_BUILD)/3_place FLAVOURS="$(LAYOUT_FLAVOURS)" MACROS="$(ENGINE_MACROS)" \
	  MODE=$* REPORT=$@.tmp SESSION_HOOK=tools/hooks/check_session.tcl \
	  $(call layout_strict,scripts/check_constraints.tcl,$(ENGINE_BUILD)/checks/constraints_$*.log)
	mv $@.tmp $@

# Legal cells and macros, and every supply pin connected.
engine-layout: $(ENGINE_BUILD)/checks/layout.rpt

$(ENGINE_BUILD)/checks/layout.rpt: $(ENGINE_BUILD)/3_place.odb scripts/check_layout.tcl | $(ENGINE_BUILD)/checks
	$(ENGINE_CHECK_ENV) REPORT=$@.tmp $(call layout,scripts/check_layout.tcl,$(ENGINE_BUILD)/checks/layout.log)
	mv $@.tmp $@

# Floorplan and scan targets, held to the flow settings and the placed engine.
engine-floorplan-check: $(ENGINE_BUILD)/checks/floorplan.rpt

$(ENGINE_BUILD)/checks/floorplan.rpt: $(ENGINE_BUILD)/3_place.odb $(ENGINE_FLOW)/setup.tcl scripts/check_floorplan.tcl | $(ENGINE_BUILD)/checks
	$(ENGINE_CHECK_ENV) REPORT=$@.tmp $(call layout,scripts/check_floorplan.tcl,$(ENGINE_BUILD)/checks/floorplan.log)
	mv $@.tmp $@

# The same check on a copy of the settings with the lane pins on the east
# edge must fail, and fail on the pin sides.
engine-floorplan-negative: $(ENGINE_BUILD)/3_place.odb scripts/check_floorplan.tcl | $(ENGINE_BUILD)/checks
	sed 's/^  left   {lane_\*}/  right  {lane_*}/' $(ENGINE_FLOW)/setup.tcl > $(ENGINE_BUILD)/checks/wrong_setup.tcl
	! cmp -s $(ENGINE_FLOW)/setup.tcl $(ENGINE_BUILD)/checks/wrong_setup.tcl
	if SETTINGS=$(ENGINE_BUILD)/checks/wrong_setup.tcl STAGE=$(ENGINE_BUILD)/3_place REPORT=$(ENGINE_BUILD)/checks/wrong_floorplan.rpt \
	     $(call layout,scripts/check_floorplan.tcl,$(ENGINE_BUILD)/checks/wrong_floorplan.log); then \
	  echo "FAIL the floorplan check passed a pin on the wrong edge"; exit 1; \
	fi
	grep -q '^pin side settings *FAIL' $(ENGINE_BUILD)/checks/wrong_floorplan.rpt
	echo "PASS the floorplan check refuses a pin on the wrong edge"

# ---------------------------------------------------------------------------
# Engine equivalence: the placed and the final netlist against the RTL
# ---------------------------------------------------------------------------

engine-equiv:       $(ENGINE_BUILD)/equiv/equivalent
engine-final-equiv: $(ENGINE_BUILD)/equiv_final/equivalent

# $(call engine_equivalence,netlist,folder), with the scan outputs taken off
# the netlist as off the reference.
define engine_equivalence
rm -rf $(2)/inputs/stages
cp -r $(ENGINE_BUILD)/synth/stages $(2)/inputs/stages
python3 scripts/drop_ports.py $(1) $(2)/inputs/net.v --top $(ENGINE) --port scan_out
$(call reference,$(ENGINE),$(ENGINE_BUILD)/synth/files.f,$(ENGINE_MACROS),$(2)/inputs/ref.v)
$(call equivalence_job,$(ENGINE),$(ENGINE_MACROS),$(ENGINE_CLOCKS),$(2)/job.yaml)
$(call prove,$(2)) || { tail -3 $(2)/equiv.log; exit 1; }
tail -1 $(2)/equiv.log > $(2)/equivalent
endef

$(ENGINE_BUILD)/equiv/equivalent: $(ENGINE_BUILD)/3_place.v $(ENGINE_BUILD)/synth/synth.v scripts/drop_ports.py | $(ENGINE_BUILD)/equiv/inputs
	$(call engine_equivalence,$(ENGINE_BUILD)/3_place.v,$(ENGINE_BUILD)/equiv)

$(ENGINE_BUILD)/equiv_final/equivalent: $(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/synth/synth.v scripts/drop_ports.py | $(ENGINE_BUILD)/equiv_final/inputs
	$(call engine_equivalence,$(ENGINE_BUILD)/final.v,$(ENGINE_BUILD)/equiv_final)

# ---------------------------------------------------------------------------
# Top synthesis and its constraints on the netlist
# ---------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/synth/synth.v

$(TOP_BUILD)/synth $(TOP_BUILD)/checks:
	mkdir -p $@

$(TOP_BUILD)/synth/files.f: $(TOP_SYNTH_RTL) | $(TOP_BUILD)/synth
	printf '%s\n' $(TOP_SYNTH_RTL) > $@

$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth/files.f $(TOP_SYNTH_RTL) $(filter-out %/view.sdc,$(wildcard $(TOP_SDC_DIR)/*.sdc)) constraints/clock_period.sdc tools/synth.tcl $(ENGINE_VIEW)
	$(call synthesize,$(TOP),$(TOP_BUILD)/synth,$(TOP_SDC_DIR)/impl.sdc,$<,$(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib) $(ENGINE_VIEW))

# Each mode's constraints on the synthesized top, with the engine by its view:
# every name matches, and no loop or generated clock goes astray. Whether
# every endpoint is constrained in some mode is left to sign-off's early run,
# because the views hide the engines' clock muxes and the router's check then
# counts every engine pin as open in each mode.
top-constraints: $(TOP_MODES:%=$(TOP_BUILD)/checks/constraints_%.rpt)

$(TOP_BUILD)/checks/constraints_%.rpt: $(TOP_BUILD)/synth/synth.v $(TOP_SDC_DIR)/%.sdc $(TOP_SDC_DIR)/common.sdc $(TOP_SDC_DIR)/scan.sdc constraints/clock_period.sdc scripts/check_constraints.tcl | $(TOP_BUILD)/checks
	DESIGN=$(TOP) NETLIST=$< FLAVOURS="$(TOP_LAYOUT_FLAVOURS)" MACROS="$(TOP_MACROS)" VIEWS=$(ENGINE_VIEW) \
	  MODE=$* REPORT=$@.tmp SESSION_HOOK=tools/hooks/check_session.tcl \
	  $(call layout_strict_views,scripts/check_constraints.tcl,$(TOP_BUILD)/checks/constraints_$*.log)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Sign-off's early runs
# ---------------------------------------------------------------------------

engine-early: $(ENGINE_BUILD)/3_place.def $(ENGINE_DESIGN)
	signoff run $(SIGNOFF_CONFIG_$(ENGINE_LEVEL)) --early $(ENGINE_BUILD)/3_place.def

top-early: engine-views $(TOP_EARLY_NETLIST) $(TOP_DESIGN)
	signoff run $(SIGNOFF_CONFIG_$(TOP_LEVEL)) --early $(TOP_EARLY_NETLIST)

# ---------------------------------------------------------------------------
# What CI runs
# ---------------------------------------------------------------------------

engine-ci: engine-place engine-checks engine-equiv

# The testbench, its coverage and, at the engine, its mutants, each level in
# a folder of its own. The top's mutant check builds two models of about
# 23 GB that fit in memory only one after the other, which takes the
# sign-off command's single core, and the top's function check then took
# 69 minutes (record release_1_2.rst). CI leaves the top's mutants to its
# two whole runs in make signoff (SIGNOFF_JOBS_NAME in scripts/signoff.mk).
FUNCTION_CHECKS_$(ENGINE) := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_$(TOP)    := lock,design,bench,coverage

function-%:
	signoff run $(or $(SIGNOFF_CONFIG_$*),signoff/$*.toml) --only $(FUNCTION_CHECKS_$*) --out build/signoff/$*.function

ci: engine-ci engine-views engine-early top-early function-$(ENGINE) function-$(TOP) ci-grade

# The 1.2 GHz grade's targets: make TARGET-1200 is make GRADE=1200 TARGET
# (signoff-1200, handoff-1200, ir-maps-1200 and so on). CI runs the grade's
# engine through global placement with its checks, early run and proof,
# once the released engine whose pins it copies stands.
ifeq ($(GRADE),)
.PHONY: ci-grade
ci-grade: engine-views
	$(MAKE) --no-print-directory GRADE=1200 engine-ci engine-early

%-1200: FORCE
	$(MAKE) --no-print-directory GRADE=1200 $*
endif

clean-engine:
	rm -rf $(ENGINE_BUILD)

-include flow/castres_rte/rules.mk
-include scripts/signoff.mk

# Picture of the routed engine, drawn by the open viewer
engine-image: $(ENGINE_BUILD)/final.png

$(ENGINE_BUILD)/final.png: $(ENGINE_BUILD)/final.def $(ENGINE_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ENGINE_FLOW)/images.tcl > $(ENGINE_BUILD)/final.image.log 2>&1

# Deliverables built from the final layouts
-include scripts/reports.mk
-include scripts/handoff.mk
-include scripts/mbist.mk
-include scripts/sizes.mk

# A speed grade's abstracts against the released block's
ifneq ($(GRADE),)
include scripts/drop_in.mk
endif
