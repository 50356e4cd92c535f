# ---------------------------------------------------------------------------
# reports.mk : IR maps and shift hold reports of the final layouts
# ---------------------------------------------------------------------------

REPORTS        := build/reports$(GRADE_SUFFIX)
REPORT_THREADS ?= 2

.PHONY: ir-maps shift-hold port-hold reports-negative reports-force

reports-force:

# Stamps stay between runs, so that an unchanged input reruns nothing.
.PRECIOUS: $(REPORTS)/stamps/ir_%.sum $(REPORTS)/stamps/hold_%.sum $(REPORTS)/stamps/ports_%.sum

$(REPORTS)/ir $(REPORTS)/shift_hold/excerpts $(REPORTS)/port_hold $(REPORTS)/negative:
	mkdir -p $@

# $(call report_stamp,stamp,inputs): rewritten only when a checksum changes
report_stamp = bash scripts/signoff/stamp.sh $(1) $(2)

# ---------------------------------------------------------------------------
# IR maps
# ---------------------------------------------------------------------------

# Each picture draws the terminal voltages that the whole sign-off run of
# one level and workload wrote, in IR_RUNS/LEVEL-WORKLOAD/ir.
IR_RUNS               ?= build/signoff
IR_WORKLOADS          ?= func shift
IR_SUPPLY             ?= 0.7
IR_LIMIT_$(ENGINE_LEVEL) ?= 0.4
IR_LIMIT_$(TOP_LEVEL)    ?= 2.0
IR_DEF_$(ENGINE_LEVEL)   ?= $(ENGINE_BUILD)/final.def
IR_DEF_$(TOP_LEVEL)      ?= $(TOP_BUILD)/final.def
IR_SOURCES_$(TOP_LEVEL)  ?= signoff/$(TOP).sources.toml
IR_MACRO_LEFS         ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                         $(ENGINE_BUILD)/views/$(ENGINE).lef

IR := $(REPORTS)/ir
IR_MAPS := $(foreach level,$(ENGINE_LEVEL) $(TOP_LEVEL),$(foreach workload,$(IR_WORKLOADS), \
             $(foreach rail,VDD VSS,$(IR)/$(level)-$(workload)-$(rail).png)))

# A stem such as castres_rte-shift-VSS
ir_part = $(word $(1),$(subst -, ,$(2)))

# The sign-off run's file, or a compressed copy
ir_voltages = $(or $(wildcard $(1)/ir/$(2).voltage.csv.gz),$(1)/ir/$(2).voltage.csv)

ir_inputs = $(call ir_voltages,$(IR_RUNS)/$(1)-$(2),$(3)) $(IR_RUNS)/$(1)-$(2)/ir/$(3).log \
            $(IR_RUNS)/$(1)-$(2)/report.json $(IR_DEF_$(1)) $(IR_MACRO_LEFS) $(IR_SOURCES_$(1)) \
            scripts/reports/ir_map.py

# $(call ir_map,level,workload,rail,supply,output without extension)
ir_map = python3 -B scripts/reports/ir_map.py draw --run $(IR_RUNS)/$(1)-$(2) --rail $(3) \
	--supply $(4) --limit $(IR_LIMIT_$(1)) --def $(IR_DEF_$(1)) --lef $(IR_MACRO_LEFS) \
	$(if $(IR_SOURCES_$(1)),--sources $(IR_SOURCES_$(1))) --png $(5).png --text $(5).txt

ir-maps: $(IR)/summary.txt
	cat $<

$(REPORTS)/stamps/ir_%.sum: reports-force
	$(call report_stamp,$@,$(call ir_inputs,$(call ir_part,1,$*),$(call ir_part,2,$*),$(call ir_part,3,$*)))

$(IR)/%.png: $(REPORTS)/stamps/ir_%.sum | $(IR)
	rm -f $(basename $@).failed
	$(call ir_map,$(call ir_part,1,$*),$(call ir_part,2,$*),$(call ir_part,3,$*),$(IR_SUPPLY),$(basename $@))

$(IR)/%.txt: $(IR)/%.png ;

$(IR)/summary.txt: $(IR_MAPS) $(IR_MAPS:.png=.txt)
	python3 -B scripts/reports/ir_map.py table $(IR_MAPS:.png=.txt) > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Shift hold
# ---------------------------------------------------------------------------

# The engine alone on its final database, the top with the engines by
# their views, and both flat from the exported netlists and parasitics.
# The top keeps its final database under the last stage's name, with the
# parasitics that stage extracted.
HOLD_ENGINE_ODB   ?= $(ENGINE_BUILD)/final.odb
HOLD_TOP_ODB      ?= $(TOP_BUILD)/6_final.odb
HOLD_TOP_SPEF     ?= $(TOP_BUILD)/6_final.spef
HOLD_ENGINE_LEF   ?= $(ENGINE_BUILD)/views/$(ENGINE).lef
HOLD_ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
HOLD_INSERTION    ?= $(ENGINE_BUILD)/insertion.txt
HOLD_EXPORT       ?= $(OWN)/export
HOLD_ENGINE_SDC   ?= constraints/$(ENGINE)/shift.sdc
HOLD_TOP_SDC      ?= constraints/$(TOP)/shift.sdc
HOLD_ENGINES      ?= u_engine0 u_engine1 u_engine2 u_engine3
HOLD_CORNERS      ?= SS FF
HOLD_SECONDS      ?= 1800

# Shift clocks in the order of their edges, one stagger apart
HOLD_STAGGER      := 1000
HOLD_CLOCKS_engine := scan_clk
HOLD_CLOCKS_top    := scan_clk_top scan_clk_engine0 scan_clk_engine1 scan_clk_engine2 scan_clk_engine3
HOLD_CLOCKS_flat   := $(HOLD_CLOCKS_top)
HOLD_SDC_engine    := $(HOLD_ENGINE_SDC)
HOLD_SDC_top       := $(HOLD_TOP_SDC)
HOLD_SDC_flat      := $(HOLD_TOP_SDC)

HOLD := $(REPORTS)/shift_hold
HOLD_RUNS := $(foreach level,engine top flat,$(foreach corner,$(HOLD_CORNERS),$(level)_$(corner)))

# Each level's inputs for a corner, as the session's environment and as files
hold_env_engine   = ODB=$(HOLD_ENGINE_ODB)
hold_files_engine = $(HOLD_ENGINE_ODB)

hold_env_top   = ODB=$(HOLD_TOP_ODB) SPEF=$(HOLD_TOP_SPEF) BLOCK_LEF=$(HOLD_ENGINE_LEF) \
                 BLOCK_LIB=$(HOLD_ENGINE_VIEWS)/$(ENGINE)_$(1).lib INSERTION=$(HOLD_INSERTION)
hold_files_top = $(HOLD_TOP_ODB) $(HOLD_TOP_SPEF) $(HOLD_ENGINE_LEF) \
                 $(HOLD_ENGINE_VIEWS)/$(ENGINE)_$(1).lib $(HOLD_INSERTION)

hold_env_flat   = TOP_NETLIST=$(HOLD_EXPORT)/$(TOP).v TOP_SPEF=$(HOLD_EXPORT)/$(TOP).spef \
                  BLOCK_NETLIST=$(HOLD_EXPORT)/$(ENGINE).v BLOCK_SPEF=$(HOLD_EXPORT)/$(ENGINE).spef \
                  BLOCK_INSTANCES="$(HOLD_ENGINES)"
hold_files_flat = $(HOLD_EXPORT)/$(TOP).v $(HOLD_EXPORT)/$(TOP).spef \
                  $(HOLD_EXPORT)/$(ENGINE).v $(HOLD_EXPORT)/$(ENGINE).spef

# The shift constraints source their neighbours for the budgets and, at
# the top, the chain ports.
hold_constraints = $(HOLD_SDC_$(1)) $(wildcard $(addprefix $(dir $(HOLD_SDC_$(1))),common.sdc scan.sdc))
hold_inputs = $(call hold_files_$(1),$(2)) $(call hold_constraints,$(1)) \
              /opt/signoff/sdc.tcl flow/common/libraries.tcl flow/common/arrivals.tcl \
              flow/castres_rte/engine_insertion.tcl scripts/reports/shift_hold.tcl

# $(call hold_session,level,corner,constraints,report)
hold_session = LEVEL=$(1) CORNER=$(2) SDC=$(3) SHIFT_CLOCKS="$(HOLD_CLOCKS_$(1))" STAGGER=$(HOLD_STAGGER) \
	REPORT=$(4).tmp $(call hold_env_$(1),$(2)) \
	timeout $(HOLD_SECONDS) $(call layout,scripts/reports/shift_hold.tcl,$(basename $(4)).log)

hold_level  = $(word 1,$(subst _, ,$(1)))
hold_corner = $(word 2,$(subst _, ,$(1)))

shift-hold: $(HOLD_RUNS:%=$(HOLD)/%.rpt) $(HOLD_RUNS:%=$(HOLD)/excerpts/%.txt)
	@grep -H '^shift hold ' $(HOLD_RUNS:%=$(HOLD)/%.rpt)

$(REPORTS)/stamps/hold_%.sum: reports-force
	$(call report_stamp,$@,$(call hold_inputs,$(call hold_level,$*),$(call hold_corner,$*)))

# One session a level and corner. A report that fails is kept as NAME.failed.
$(HOLD)/%.rpt: THREADS = $(REPORT_THREADS)
$(HOLD)/%.rpt: $(REPORTS)/stamps/hold_%.sum | $(HOLD)/excerpts
	rm -f $@ $(basename $@).failed
	$(call hold_session,$(call hold_level,$*),$(call hold_corner,$*),$(HOLD_SDC_$(call hold_level,$*)),$@) \
	  || { tail -5 $(basename $@).log; exit 1; }
	@if tail -1 $@.tmp | grep -q '^shift hold  PASS  '; then mv $@.tmp $@; \
	else mv $@.tmp $(basename $@).failed; grep -E ' FAIL  |^shift hold' $(basename $@).failed; exit 1; fi

$(HOLD)/excerpts/%.txt: $(HOLD)/%.rpt scripts/reports/hold_excerpt.py | $(HOLD)/excerpts
	python3 -B scripts/reports/hold_excerpt.py $< --target shift-hold > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Port hold
# ---------------------------------------------------------------------------

# The worst hold path at each data port of the top, in every mode: the top
# with the engines by their views (as sign-off times it) from its final
# database, one session a mode and corner, and flat from the tables that
# the flat timing check writes. The summary lists the ten worst of each.
PORT_HOLD         := $(REPORTS)/port_hold
PORT_HOLD_MODES   ?= func shift capture mbist
PORT_HOLD_RUNS    := $(foreach mode,$(PORT_HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(mode)_$(corner)))
PORT_HOLD_FLAT    ?= $(OWN)/timing

port_mode   = $(word 1,$(subst _, ,$(1)))
port_corner = $(word 2,$(subst _, ,$(1)))
port_inputs = $(HOLD_TOP_ODB) $(HOLD_TOP_SPEF) $(HOLD_ENGINE_LEF) $(HOLD_ENGINE_VIEWS)/$(ENGINE)_$(2).lib \
              constraints/$(TOP)/$(1).sdc $(wildcard constraints/$(TOP)/common.sdc constraints/$(TOP)/scan.sdc) \
              /opt/signoff/sdc.tcl flow/common/libraries.tcl flow/handoff/load.tcl flow/castres_rte/port_hold.tcl scripts/reports/port_hold.tcl

port-hold: $(PORT_HOLD)/summary.txt
	@cat $<

$(REPORTS)/stamps/ports_%.sum: reports-force
	$(call report_stamp,$@,$(call port_inputs,$(call port_mode,$*),$(call port_corner,$*)))

$(PORT_HOLD)/top_%.tsv: THREADS = $(REPORT_THREADS)
$(PORT_HOLD)/top_%.tsv: $(REPORTS)/stamps/ports_%.sum | $(PORT_HOLD)
	MODE=$(call port_mode,$*) CORNER=$(call port_corner,$*) SDC=constraints/$(TOP)/$(call port_mode,$*).sdc \
	  DATABASE=$(HOLD_TOP_ODB) SPEF=$(HOLD_TOP_SPEF) FLAVOURS="$(TOP_LAYOUT_FLAVOURS)" MACROS=fakeram7_2048x39 BLOCK_LEF=$(HOLD_ENGINE_LEF) \
	  BLOCK_LIB=$(HOLD_ENGINE_VIEWS)/$(ENGINE)_$(call port_corner,$*).lib OUTPUT=$@.tmp \
	  timeout $(HOLD_SECONDS) $(call layout,scripts/reports/port_hold.tcl,$(PORT_HOLD)/top_$*.log) \
	  || { tail -5 $(PORT_HOLD)/top_$*.log; exit 1; }
	mv $@.tmp $@

# $(call port_table,title,level folder prefix,corner)
port_table = python3 -B scripts/reports/port_hold_table.py --title "$(1)" \
	$(foreach mode,$(PORT_HOLD_MODES),$(mode)=$(2)$(mode)_$(3)$(4))

$(PORT_HOLD)/summary.txt: $(PORT_HOLD_RUNS:%=$(PORT_HOLD)/top_%.tsv) $(PORT_HOLD_RUNS:%=$(PORT_HOLD_FLAT)/%.rpt) \
                          scripts/reports/port_hold_table.py
	{ $(foreach corner,$(HOLD_CORNERS), \
	    $(call port_table,top with the engines' views at $(corner),$(PORT_HOLD)/top_,$(corner),.tsv) && \
	    $(call port_table,flat at $(corner),$(PORT_HOLD_FLAT)/,$(corner),.ports.tsv) &&) true; } > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Negative tests
# ---------------------------------------------------------------------------

# A map drawn for a 0.75 V supply must differ from the sign-off run, and the
# top's hold report with engine 0 moved onto the top's edge must fail on the
# stagger and lose about 1 ns on the paths from engine 0 into the top.
reports-negative: THREADS = $(REPORT_THREADS)
reports-negative: $(IR)/$(ENGINE)-func-VDD.png $(HOLD)/top_SS.rpt | $(REPORTS)/negative
	rm -f $(REPORTS)/negative/ir_supply.*
	if $(call ir_map,$(ENGINE),func,VDD,0.75,$(REPORTS)/negative/ir_supply) > $(REPORTS)/negative/ir_supply.log; then \
	  echo "FAIL the IR map agreed with sign-off at a supply of 0.75 V"; exit 1; \
	fi
	grep -q '^supply .*FAIL' $(REPORTS)/negative/ir_supply.log
	grep -q '^drop .*FAIL' $(REPORTS)/negative/ir_supply.log
	@echo "PASS the IR map differs from sign-off at 0.75 V: $$(grep '^drop ' $(REPORTS)/negative/ir_supply.log)"
	rm -rf $(REPORTS)/negative/constraints $(REPORTS)/negative/top_SS.*
	cp -r $(dir $(HOLD_TOP_SDC)) $(REPORTS)/negative/constraints
	sed -i 's/-waveform {1000 3500}/-waveform {   0 2500}/' $(REPORTS)/negative/constraints/$(notdir $(HOLD_TOP_SDC))
	! cmp -s $(HOLD_TOP_SDC) $(REPORTS)/negative/constraints/$(notdir $(HOLD_TOP_SDC))
	$(call hold_session,top,SS,$(REPORTS)/negative/constraints/$(notdir $(HOLD_TOP_SDC)),$(REPORTS)/negative/top_SS.rpt)
	mv $(REPORTS)/negative/top_SS.rpt.tmp $(REPORTS)/negative/top_SS.rpt
	if tail -1 $(REPORTS)/negative/top_SS.rpt | grep -q '^shift hold  PASS'; then \
	  echo "FAIL the hold report passed engine 0 on the top's edge"; exit 1; \
	fi
	grep -q '^edge stagger *FAIL  scan_clk_engine0 0 ps after scan_clk_top' $(REPORTS)/negative/top_SS.rpt
	awk '/^hold between groups/ { print $$5 }' $(HOLD)/top_SS.rpt $(REPORTS)/negative/top_SS.rpt | paste -s -d ' ' \
	  | awk '{ print "least slack between groups", $$1, "ps staggered,", $$2, "ps with engine 0 on the top edge"; exit !($$1 - $$2 > 500) }'
	@echo "PASS the hold report fails on a wrong stagger: $$(grep '^edge stagger' $(REPORTS)/negative/top_SS.rpt)"
