# ---------------------------------------------------------------------------
# rules.mk : top level layout, from floorplan to GDS
# ---------------------------------------------------------------------------

# TOP, TOP_BUILD, TOP_SDC_DIR and the engine's names come from the Makefile.
TOP_FLOW    := flow/$(TOP)
TOP_SDC     := $(filter-out %/view.sdc,$(wildcard $(TOP_SDC_DIR)/*.sdc)) constraints/clock_period.sdc
TOP_SETUP   := $(TOP_FLOW)/setup.tcl $(FLOW_COMMON) $(GRADE_TOP_SETTINGS)
TOP_CLOCK   := $(TOP_FLOW)/clock_paths.tcl $(TOP_FLOW)/engine_insertion.tcl $(TOP_FLOW)/balance.tcl
TOP_STAMPS  := $(TOP_BUILD)/stamps

ENGINE_LEF   := $(ENGINE_BUILD)/views/$(ENGINE).lef
ENGINE_LIBS  := $(ENGINE_BUILD)/views/$(ENGINE)_SS.lib $(ENGINE_BUILD)/views/$(ENGINE)_FF.lib
ENGINE_GDS   := $(ENGINE_BUILD)/final.gds

# The engine's mean insertion delays behind its clock pins. Another file
# may stand in while the engine is being finished.
ENGINE_INSERTION ?= $(ENGINE_BUILD)/insertion.txt
export ENGINE_INSERTION

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates. Each stage's stamp holds the checksums of its inputs and is
# rewritten only when they differ, and the stage depends on the stamp.
.PHONY: stamp-always
stamp-always:

$(TOP_STAMPS):
	mkdir -p $@

# $(call top_stamp,stamp file,inputs)
top_stamp = sha256sum $(2) > $(1).new && \
        if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

$(TOP_STAMPS)/%.sum: stamp-always | $(TOP_STAMPS)
	$(call top_stamp,$@,$(filter-out stamp-always $(TOP_STAMPS),$^))

$(TOP_STAMPS)/1_floorplan.sum: $(TOP_BUILD)/synth/synth.v $(ENGINE_LEF) $(ENGINE_LIBS) \
                               $(TOP_SDC) $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl
$(TOP_STAMPS)/2_power.sum:     $(TOP_BUILD)/1_floorplan.odb $(TOP_SETUP) $(TOP_FLOW)/power.tcl
$(TOP_STAMPS)/2_scan.sum:      $(TOP_BUILD)/2_power.odb $(TOP_SETUP) $(TOP_FLOW)/scan.tcl
$(TOP_STAMPS)/3_place.sum:     $(TOP_BUILD)/2_scan.odb $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/channels.tcl
$(TOP_STAMPS)/4_cts.sum:       $(TOP_BUILD)/3_place.odb $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_paths.tcl $(TOP_FLOW)/engine_insertion.tcl
$(TOP_STAMPS)/4_clock.sum:     $(TOP_BUILD)/4_cts.odb $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(ENGINE_INSERTION) $(TOP_CLOCK) $(TOP_FLOW)/clock.tcl
$(TOP_STAMPS)/5_route.sum:     $(TOP_BUILD)/4_clock.odb $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(ENGINE_INSERTION) $(TOP_CLOCK) $(TOP_FLOW)/route.tcl
$(TOP_STAMPS)/6_eco.sum:       $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.changes.txt $(TOP_BUILD)/5_route.spef \
                               $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) $(TOP_CLOCK) $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/eco.tcl
$(TOP_STAMPS)/6_fill.sum:      $(TOP_BUILD)/6_eco.odb $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(ENGINE_INSERTION) $(TOP_CLOCK) $(TOP_FLOW)/fill.tcl
$(TOP_STAMPS)/6_final.sum:     $(TOP_BUILD)/6_fill.odb $(TOP_BUILD)/6_fill.swaps.txt \
                               $(TOP_BUILD)/scan_chains.txt $(TOP_SETUP) $(TOP_SDC) $(ENGINE_LIBS) \
                               $(ENGINE_INSERTION) $(TOP_CLOCK) $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/final.tcl
$(TOP_STAMPS)/final_gds.sum:   $(TOP_BUILD)/final.def $(ENGINE_GDS) $(ENGINE_LEF) $(TOP_FLOW)/gds.py
$(TOP_STAMPS)/4_ir.sum:        $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/4_ir.engine_power.txt \
                               $(ENGINE_BUILD)/views/$(ENGINE)_TT.lib $(TOP_SETUP) $(TOP_FLOW)/ir.tcl
$(TOP_STAMPS)/engine_power.sum: $(ENGINE_BUILD)/4_clock.odb $(TOP_SETUP) $(TOP_FLOW)/engine_power.tcl

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: top-floorplan top-power top-place top-cts top-clock top-route top-eco top-final \
        top-gds top-ir top-images top-layout clean-top

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-power:     $(TOP_BUILD)/2_power.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-clock:     $(TOP_BUILD)/4_clock.odb
top-route:     $(TOP_BUILD)/5_route.odb
top-eco:       $(TOP_BUILD)/6_eco.odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-ir:        $(TOP_BUILD)/4_ir.rpt
top-layout:    top-gds top-images

$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sum
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_BUILD)/2_power.odb: $(TOP_STAMPS)/2_power.sum
	$(call layout,$(TOP_FLOW)/power.tcl,$(TOP_BUILD)/2_power.log)

$(TOP_BUILD)/2_scan.odb: $(TOP_STAMPS)/2_scan.sum
	$(call layout,$(TOP_FLOW)/scan.tcl,$(TOP_BUILD)/2_scan.log)

# Placement also stitches the top's scan chains and lists them.
$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/3_place.sum
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/3_place.log)
$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/3_place.odb ;

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/4_cts.sum
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/4_cts.log)

$(TOP_BUILD)/4_clock.odb: $(TOP_STAMPS)/4_clock.sum
	$(call layout,$(TOP_FLOW)/clock.tcl,$(TOP_BUILD)/4_clock.log)

# Routing also tunes the hand-built clock stages on the extracted wires and
# writes their parasitics. The eco stage routes the changed stages again and
# repairs hold at FF alone.
$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/5_route.sum
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/5_route.log)
$(TOP_BUILD)/5_route.changes.txt $(TOP_BUILD)/5_route.spef: $(TOP_BUILD)/5_route.odb ;

$(TOP_BUILD)/6_eco.odb: $(TOP_STAMPS)/6_eco.sum
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/6_eco.log)

$(TOP_BUILD)/6_fill.odb: $(TOP_STAMPS)/6_fill.sum
	$(call layout,$(TOP_FLOW)/fill.tcl,$(TOP_BUILD)/6_fill.log)
$(TOP_BUILD)/6_fill.swaps.txt: $(TOP_BUILD)/6_fill.odb ;

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/6_final.sum
	$(call layout,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/6_final.log)
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/6_final.odb ;

# The GDS: the final DEF with the cells' layouts, the engines' own GDS and
# no layout for the fake memories, which have none.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(TOP_LAYOUT_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/$(TOP_MACROS).lef \
             $(ENGINE_LEF)
TOP_CELL_GDS := $(foreach vt,$(TOP_LAYOUT_FLAVOURS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/final_gds.sum
	python3 $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/final.def --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --block $(ENGINE_GDS) \
	  --allow-empty fake --output $@ > $(TOP_BUILD)/final.gds.log 2>&1 || { cat $(TOP_BUILD)/final.gds.log; exit 1; }

# IR estimate: one engine's power first, then the top's grid from its bumps
$(TOP_BUILD)/4_ir.engine_power.txt: $(TOP_STAMPS)/engine_power.sum
	mkdir -p $(@D)
	$(call layout,$(TOP_FLOW)/engine_power.tcl,$(TOP_BUILD)/4_ir.engine_power.log)

$(TOP_BUILD)/4_ir.rpt: $(TOP_STAMPS)/4_ir.sum
	$(call layout,$(TOP_FLOW)/ir.tcl,$(TOP_BUILD)/4_ir.log)

# Each stage's DEF is written with its database.
$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb ;

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Pictures come from the open viewer, which has no window here.
VIEWER     ?= openroad
TOP_IMAGES := $(addprefix $(TOP_BUILD)/,1_floorplan.png 2_power.png 3_place.png \
                4_clock.png 5_route.png 6_final.png 6_clock_tree.png)

top-images: $(TOP_IMAGES)

$(TOP_BUILD)/2_power.png: IMAGE_SUPPLY := true

# The routed clock nets alone
$(TOP_BUILD)/6_clock_tree.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=6_clock_tree IMAGE_CLOCKS=true \
	  $(VIEWER) -no_init -no_splash -exit $(TOP_FLOW)/images.tcl > $(TOP_BUILD)/6_clock_tree.image.log 2>&1

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(TOP_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* IMAGE_NAME=$* IMAGE_SUPPLY=$(or $(IMAGE_SUPPLY),false) \
	  $(VIEWER) -no_init -no_splash -exit $(TOP_FLOW)/images.tcl > $(TOP_BUILD)/$*.image.log 2>&1

clean-top:
	rm -rf $(filter-out $(TOP_BUILD)/synth,$(wildcard $(TOP_BUILD)/*))
