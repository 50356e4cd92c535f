# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and their manifest
# ---------------------------------------------------------------------------

# Included by the Makefile after its level names (ENGINE, TOP, ENGINE_BUILD,
# TOP_BUILD) and the tool layer. The views are made from the final layouts
# as they stand in the build folder. The rules hash those layouts but do not
# rebuild them, so the flow's last targets must be built first.

.PHONY: handoff handoff-check handoff-negative handoff-force

handoff-force:

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

HANDOFF_ENGINE_DB      ?= $(ENGINE_BUILD)/6_final.odb
HANDOFF_ENGINE_GDS     ?= $(ENGINE_BUILD)/final.gds
HANDOFF_ENGINE_NETLIST ?= $(ENGINE_BUILD)/final.v
HANDOFF_ENGINE_VIEWS   ?= $(ENGINE_BUILD)/views
HANDOFF_ENGINE_LEF     ?= $(HANDOFF_ENGINE_VIEWS)/$(ENGINE).lef
HANDOFF_ENGINE_SDC     ?= constraints/$(ENGINE)

HANDOFF_TOP_DB         ?= $(TOP_BUILD)/6_final.odb
HANDOFF_TOP_GDS        ?= $(TOP_BUILD)/final.gds
HANDOFF_TOP_NETLIST    ?= $(TOP_BUILD)/final.v
HANDOFF_TOP_SDC        ?= $(TOP_SDC_DIR)
HANDOFF_TOP_VIEW_SDC   ?= $(HANDOFF_TOP_SDC)/view.sdc

HANDOFF_RULES          ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_SDC_HELPER     ?= /opt/signoff/sdc.tcl

# TT is no sign-off corner, so its Liberty views are marked as estimates.
# The mode constraints are read with one corner's parasitics, and the top's
# abstract is written by one corner's session.
HANDOFF_CORNERS        ?= SS TT FF
HANDOFF_MODES          ?= func shift capture mbist
HANDOFF_ESTIMATE       ?= TT
HANDOFF_SDC_CORNER     ?= SS
HANDOFF_LEF_CORNER     ?= SS

HANDOFF      ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK ?= build/handoff_work$(GRADE_SUFFIX)

# ---------------------------------------------------------------------------
# Contents of the folder
# ---------------------------------------------------------------------------

HANDOFF_SCRIPTS := flow/handoff/load.tcl flow/common/libraries.tcl
HANDOFF_STAMPS  := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs

# Per level: GDS, abstract, netlist, Liberty and SPEF a corner, SDC a mode
handoff_level_files = $(1).gds $(1).lef $(1).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

HANDOFF_FILES := $(call handoff_level_files,$(ENGINE)) $(call handoff_level_files,$(TOP))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

HANDOFF_INPUTS = $(HANDOFF_ENGINE_DB) $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE_NETLIST) $(HANDOFF_ENGINE_LEF) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_VIEWS)/$(ENGINE)_$(corner).lib) \
                 $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_VIEW_SDC) \
                 $(call handoff_mode_sdc,$(HANDOFF_ENGINE_SDC)) $(call handoff_mode_sdc,$(HANDOFF_TOP_SDC)) \
                 $(HANDOFF_SDC_HELPER) $(HANDOFF_RULES)

# The files that a level's mode constraints read
handoff_mode_sdc = $(filter-out %/impl.sdc %/view.sdc,$(wildcard $(1)/*.sdc)) constraints/clock_period.sdc

$(HANDOFF) $(HANDOFF_STAMPS) $(HANDOFF_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A view is redone when the content of its inputs changes. The final layouts
# are hashed rather than named as prerequisites, so that the hand-off never
# starts the flow. A missing input stops the run with its name.
#
# $(call handoff_stamp,inputs)
handoff_stamp = for file in $(1); do \
	  test -s $$file || { echo "hand-off input $$file is missing or empty: build the final layouts first"; exit 1; }; \
	done; \
	sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Copies of the flow's final files
# ---------------------------------------------------------------------------

# $(call handoff_copy,name in the folder,source)
define handoff_copy
$(HANDOFF_STAMPS)/$(1).sum: handoff-force | $(HANDOFF_STAMPS)
	@$$(call handoff_stamp,$(2))

$(HANDOFF)/$(1): $(HANDOFF_STAMPS)/$(1).sum | $(HANDOFF)
	cp $(2) $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call handoff_copy,$(ENGINE).gds,$(HANDOFF_ENGINE_GDS)))
$(eval $(call handoff_copy,$(ENGINE).v,$(HANDOFF_ENGINE_NETLIST)))
$(eval $(call handoff_copy,$(ENGINE).lef,$(HANDOFF_ENGINE_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(ENGINE)_$(corner).lib,$(HANDOFF_ENGINE_VIEWS)/$(ENGINE)_$(corner).lib)))
$(eval $(call handoff_copy,$(TOP).gds,$(HANDOFF_TOP_GDS)))
$(eval $(call handoff_copy,$(TOP).v,$(HANDOFF_TOP_NETLIST)))

# ---------------------------------------------------------------------------
# Sessions at one corner
# ---------------------------------------------------------------------------

# The engine's view and abstract are the flow's own, so its sessions write
# the parasitics alone. The top's sessions write its timing view and
# parasitics, and one of them also writes the abstract.

HANDOFF_ENGINE_ENV = DESIGN=$(ENGINE) DATABASE=$(HANDOFF_ENGINE_DB) FLAVOURS="$(LAYOUT_FLAVOURS)" \
                     MACROS="$(ENGINE_MACROS)" BLOCK_LEF= BLOCK_LIB=
HANDOFF_TOP_ENV    = DESIGN=$(TOP) DATABASE=$(HANDOFF_TOP_DB) FLAVOURS="$(TOP_LAYOUT_FLAVOURS)" \
                     MACROS="$(TOP_MACROS)" BLOCK_LEF=$(HANDOFF_ENGINE_LEF) BLOCK_LIB=$(HANDOFF_ENGINE_VIEWS)/$(ENGINE)_$(1).lib

# $(call handoff_corner,corner)
define handoff_corner
$(HANDOFF_STAMPS)/$(ENGINE)_$(1).sum: handoff-force | $(HANDOFF_STAMPS)
	@$$(call handoff_stamp,$(HANDOFF_ENGINE_DB) $(HANDOFF_RULES) flow/handoff/corner.tcl $(HANDOFF_SCRIPTS))

$(HANDOFF)/$(ENGINE)_$(1).spef: $(HANDOFF_STAMPS)/$(ENGINE)_$(1).sum | $(HANDOFF) $(HANDOFF_LOGS)
	$(HANDOFF_ENGINE_ENV) CORNER=$(1) RULES=$(HANDOFF_RULES) SPEF=$$@ LIBERTY= VIEW_SDC= ABSTRACT= \
	  $$(call layout,flow/handoff/corner.tcl,$(HANDOFF_LOGS)/$(ENGINE)_$(1).log)

$(HANDOFF_STAMPS)/$(TOP)_$(1).sum: handoff-force | $(HANDOFF_STAMPS)
	@$$(call handoff_stamp,$(HANDOFF_TOP_DB) $(HANDOFF_ENGINE_LEF) $(HANDOFF_ENGINE_VIEWS)/$(ENGINE)_$(1).lib \
	  $(HANDOFF_TOP_VIEW_SDC) $(HANDOFF_RULES) flow/handoff/corner.tcl $(HANDOFF_SCRIPTS))

$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF_STAMPS)/$(TOP)_$(1).sum | $(HANDOFF) $(HANDOFF_LOGS)
	$(call HANDOFF_TOP_ENV,$(1)) CORNER=$(1) RULES=$(HANDOFF_RULES) SPEF=$(HANDOFF)/$(TOP)_$(1).spef \
	  LIBERTY=$$@ VIEW_SDC=$(HANDOFF_TOP_VIEW_SDC) ABSTRACT=$(if $(filter $(1),$(HANDOFF_LEF_CORNER)),$(HANDOFF)/$(TOP).lef) \
	  $$(call layout,flow/handoff/corner.tcl,$(HANDOFF_LOGS)/$(TOP)_$(1).log)

$(HANDOFF)/$(TOP)_$(1).spef: $(HANDOFF)/$(TOP)_$(1).lib ;
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_$(HANDOFF_LEF_CORNER).lib ;

# ---------------------------------------------------------------------------
# Sessions of one mode
# ---------------------------------------------------------------------------

# Each mode's constraints read on the final layout and written as one file
# $(call handoff_mode,level,constraint folder,environment,mode)
define handoff_mode
$(HANDOFF_STAMPS)/$(1)_$(4).sum: handoff-force | $(HANDOFF_STAMPS)
	@$$(call handoff_stamp,$$(HANDOFF_$(2)_DB) $$(call handoff_mode_sdc,$$(HANDOFF_$(2)_SDC)) $(HANDOFF_SDC_HELPER) \
	  $(if $(filter $(2),TOP),$(HANDOFF_ENGINE_LEF) $(HANDOFF_ENGINE_VIEWS)/$(ENGINE)_$(HANDOFF_SDC_CORNER).lib) \
	  flow/handoff/mode.tcl $(HANDOFF_SCRIPTS))

$(HANDOFF)/$(1)_$(4).sdc: $(HANDOFF_STAMPS)/$(1)_$(4).sum $(HANDOFF)/$(1)_$(HANDOFF_SDC_CORNER).spef | $(HANDOFF_LOGS)
	$(3) CORNER=$(HANDOFF_SDC_CORNER) SPEF=$(HANDOFF)/$(1)_$(HANDOFF_SDC_CORNER).spef \
	  SDC=$$(HANDOFF_$(2)_SDC)/$(4).sdc OUTPUT=$$@.tmp \
	  $$(call layout,flow/handoff/mode.tcl,$(HANDOFF_LOGS)/$(1)_$(4).log)
	mv $$@.tmp $$@
endef

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(ENGINE),ENGINE,$(HANDOFF_ENGINE_ENV),$(mode))) \
  $(eval $(call handoff_mode,$(TOP),TOP,$(call HANDOFF_TOP_ENV,$(HANDOFF_SDC_CORNER)),$(mode))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# Written on every call, because the commit and the work tree may have
# changed when the views have not.
HANDOFF_MANIFEST = python3 -B flow/handoff/manifest.py

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py handoff-force
	@for file in $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/*)); do \
	  [ $$file = $@ ] || { echo "removing $$file, which is no hand-off view"; rm -rf $$file; }; \
	done
	$(HANDOFF_MANIFEST) write --folder $(HANDOFF) --levels $(ENGINE) $(TOP) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --estimate $(HANDOFF_ESTIMATE) --sdc-corner $(HANDOFF_SDC_CORNER) \
	  --inputs $(HANDOFF_INPUTS) $(if $(HANDOFF_CHANGE),--change $(HANDOFF_CHANGE)) \
	  $(if $(HANDOFF_GRADE),--grade "$(HANDOFF_GRADE)") > $(HANDOFF_WORK)/MANIFEST.txt
	mv $(HANDOFF_WORK)/MANIFEST.txt $@
	@echo "hand-off views in $(HANDOFF): $(words $(HANDOFF_FILES)) files, manifest $@"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every listed file present, non-empty and of its checksum, every expected
# view listed, and nothing unlisted in the folder
handoff-check:
	$(HANDOFF_MANIFEST) check --folder $(HANDOFF) --expect $(HANDOFF_FILES)

# A linked copy of the folder passes, and fails once one view is removed
HANDOFF_NEGATIVE_FILE ?= $(TOP)_FF.lib

handoff-negative:
	rm -rf $(HANDOFF_WORK)/negative
	mkdir -p $(HANDOFF_WORK)/negative
	cp -al $(HANDOFF) $(HANDOFF_WORK)/negative/handoff
	$(HANDOFF_MANIFEST) check --folder $(HANDOFF_WORK)/negative/handoff --expect $(HANDOFF_FILES) \
	  > $(HANDOFF_WORK)/negative/intact.log
	rm $(HANDOFF_WORK)/negative/handoff/$(HANDOFF_NEGATIVE_FILE)
	if $(HANDOFF_MANIFEST) check --folder $(HANDOFF_WORK)/negative/handoff --expect $(HANDOFF_FILES) \
	     > $(HANDOFF_WORK)/negative/removed.log; then \
	  echo "FAIL the hand-off check passed a folder without $(HANDOFF_NEGATIVE_FILE)"; exit 1; \
	fi
	grep -q '^fault  $(HANDOFF_NEGATIVE_FILE): listed but missing' $(HANDOFF_WORK)/negative/removed.log
	grep -q '^handoff check  FAIL' $(HANDOFF_WORK)/negative/removed.log
	@echo "PASS the hand-off check fails without $(HANDOFF_NEGATIVE_FILE): $$(tail -1 $(HANDOFF_WORK)/negative/removed.log)"
