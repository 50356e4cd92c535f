# ---------------------------------------------------------------------------
# sizes.mk : instance counts of both levels against the plan
# ---------------------------------------------------------------------------

# Included by the Makefile after its level names and the tool layer. The
# layouts and netlists are read where they stand and are not prerequisites,
# so that a count never starts a layout run. Every call counts afresh.

SIZES_ENGINE_DEF   ?= $(ENGINE_BUILD)/final.def
SIZES_TOP_DEF      ?= $(TOP_BUILD)/final.def
SIZES_ENGINE_SYNTH ?= $(ENGINE_BUILD)/synth/synth.v
SIZES_TOP_SYNTH    ?= $(TOP_BUILD)/synth/synth.v
SIZES_ENGINE_LEF   ?= $(ENGINE_BUILD)/views/$(ENGINE).lef
SIZES_ENGINE_LIB   ?= $(ENGINE_BUILD)/views/$(ENGINE)_SS.lib

SIZES         := build/sizes$(GRADE_SUFFIX)
SIZES_SCRIPTS := scripts/sizes

.PHONY: sizes sizes-negative

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

# $(call count_instances,design,DEF or NETLIST,file,macros,block LEF,block Liberty,report)
count_instances = DESIGN=$(1) $(2)=$(3) MACROS="$(4)" BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" REPORT=$(7) \
	$(call layout,$(SIZES_SCRIPTS)/count_instances.tcl,$(basename $(7)).log)

# $(call engine_counts,DEF or NETLIST,file,report)
engine_counts = $(call count_instances,$(ENGINE),$(1),$(2),$(ENGINE_MACROS),,,$(3))
top_counts    = $(call count_instances,$(TOP),$(1),$(2),$(TOP_MACROS),$(SIZES_ENGINE_LEF),$(SIZES_ENGINE_LIB),$(3))

# $(call judge_sizes,engine layout,top layout,engine synthesis,top synthesis)
judge_sizes = python3 -B $(SIZES_SCRIPTS)/sizes.py --engine-layout $(1) --top-layout $(2) \
	--engine-synth $(3) --top-synth $(4) --build "counted at commit $$(git rev-parse --short HEAD)"

# A count that cannot read its input leaves no report, and the judgement
# then fails on it, so the counts go on past a failure.
sizes:
	mkdir -p $(SIZES)
	rm -f $(SIZES)/*.counts $(SIZES)/sizes.txt $(SIZES)/sizes.failed
	-$(call engine_counts,DEF,$(SIZES_ENGINE_DEF),$(SIZES)/engine_layout.counts)
	-$(call top_counts,DEF,$(SIZES_TOP_DEF),$(SIZES)/top_layout.counts)
	-$(call engine_counts,NETLIST,$(SIZES_ENGINE_SYNTH),$(SIZES)/engine_synth.counts)
	-$(call top_counts,NETLIST,$(SIZES_TOP_SYNTH),$(SIZES)/top_synth.counts)
	$(call judge_sizes,$(SIZES)/engine_layout.counts,$(SIZES)/top_layout.counts,$(SIZES)/engine_synth.counts,$(SIZES)/top_synth.counts) \
	  > $(SIZES)/sizes.txt.tmp || \
	  { cat $(SIZES)/sizes.txt.tmp; mv $(SIZES)/sizes.txt.tmp $(SIZES)/sizes.failed; exit 1; }
	mv $(SIZES)/sizes.txt.tmp $(SIZES)/sizes.txt
	cat $(SIZES)/sizes.txt

# ---------------------------------------------------------------------------
# Negative runs
# ---------------------------------------------------------------------------

# A top layout with engine 3 taken out (its component, its connections and
# one from the header's count, so that the DEF still reads) must fail on
# its macros, and a missing engine layout must fail as unread.
sizes-negative: sizes
	rm -rf $(SIZES)/negative
	mkdir -p $(SIZES)/negative
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } \
	     /^ *- u_engine3 / { next } \
	     { gsub(/ \( u_engine3 [^ ]+ \)/, ""); print }' $(SIZES_TOP_DEF) > $(SIZES)/negative/three_engines.def
	! cmp -s $(SIZES_TOP_DEF) $(SIZES)/negative/three_engines.def
	-$(call top_counts,DEF,$(SIZES)/negative/three_engines.def,$(SIZES)/negative/three_engines.counts)
	if $(call judge_sizes,$(SIZES)/engine_layout.counts,$(SIZES)/negative/three_engines.counts,$(SIZES)/engine_synth.counts,$(SIZES)/top_synth.counts) \
	     > $(SIZES)/negative/three_engines.txt; then \
	  echo "FAIL the size check passed a top with three engines"; exit 1; \
	fi
	grep -q '^macros, top layout *FAIL  castres_engine 3, expected 4' $(SIZES)/negative/three_engines.txt
	@echo "PASS the size check fails on a top with three engines: $$(grep '^macros, top layout' $(SIZES)/negative/three_engines.txt)"

	-$(call engine_counts,DEF,$(SIZES)/negative/missing.def,$(SIZES)/negative/missing.counts)
	if $(call judge_sizes,$(SIZES)/negative/missing.counts,$(SIZES)/top_layout.counts,$(SIZES)/engine_synth.counts,$(SIZES)/top_synth.counts) \
	     > $(SIZES)/negative/missing.txt; then \
	  echo "FAIL the size check passed a missing engine layout"; exit 1; \
	fi
	grep -q '^engine layout *FAIL  no counts' $(SIZES)/negative/missing.txt
	@echo "PASS the size check fails on a missing engine layout: $$(grep '^engine layout' $(SIZES)/negative/missing.txt)"
