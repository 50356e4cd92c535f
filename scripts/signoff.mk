# ---------------------------------------------------------------------------
# signoff.mk : sign-off of every level and the project's own checks
# ---------------------------------------------------------------------------

# Included by the Makefile after its level names (ENGINE, TOP, ENGINE_BUILD,
# TOP_BUILD) and the tool layer.

include tools/simulation.mk

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Final layouts and what the flow writes beside them
SIGNOFF_ENGINE_DEF    ?= $(ENGINE_BUILD)/final.def
SIGNOFF_TOP_DEF       ?= $(TOP_BUILD)/final.def
SIGNOFF_ENGINE_LEF    ?= $(ENGINE_BUILD)/views/$(ENGINE).lef
SIGNOFF_ENGINE_LIB    ?= $(ENGINE_BUILD)/views/$(ENGINE)_SS.lib
SIGNOFF_ENGINE_CHAINS ?= $(ENGINE_BUILD)/scan_chains.txt
SIGNOFF_ENGINE_PARITY ?= $(ENGINE_BUILD)/scan_inversion.txt
SIGNOFF_TOP_CHAINS    ?= $(TOP_BUILD)/scan_chains.txt
SIGNOFF_TOP_PARITY    ?= $(TOP_BUILD)/scan_chains.summary.txt

# The flow's last targets, which make signoff builds first, and the top's
# bump feed points, which its sign-off run compares with the committed copy
SIGNOFF_FINAL         ?= $(ENGINE_BUILD)/final.gds $(TOP_BUILD)/final.gds $(TOP_BUILD)/4_ir.rpt $(TOP_DESIGN)

SIGNOFF_MODES         ?= func shift capture mbist
SIGNOFF_CORNERS       ?= SS FF
SIGNOFF_ENGINES       ?= u_engine0 u_engine1 u_engine2 u_engine3
SIGNOFF_SECONDS       ?= 3600

OWN := build/signoff_own$(GRADE_SUFFIX)

# ---------------------------------------------------------------------------
# Views of the kit
# ---------------------------------------------------------------------------

ASAP7_LEF   := $(FLOW_HOME)/platforms/asap7/lef
ASAP7_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIGNOFF_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_LEF)/fakeram7_2048x39.lef $(ASAP7_LEF)/fakeregfile_64x64.lef \
               $(SIGNOFF_ENGINE_LEF)
MACRO_MODELS := rtl/models/fakeram7_2048x39.sv rtl/models/fakeregfile_64x64.sv

SIGNOFF_SCRIPTS := scripts/signoff
SIGNOFF_PYTHON  := python3 -B
# $(call stamp,stamp,inputs,checks that rest on them)
stamp = bash $(SIGNOFF_SCRIPTS)/stamp.sh $(1) $(2) || { $(call void,$(3)); exit 1; }

# A speed grade is judged by its views against the released ones too.
SIGNOFF_CHECKS := flat_timing clock_targets scan_chains scan_shift reset_state layout_targets \
                  $(if $(GRADE),drop_in)
TIMING_RUNS    := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(mode)_$(corner)))

.PHONY: signoff signoff-own signoff-negative signoff-summary signoff-export signoff-force \
        $(foreach check,$(subst _,-,$(SIGNOFF_CHECKS)),signoff-$(check) signoff-$(check)-negative)

signoff-force:

$(OWN)/export $(OWN)/timing $(OWN)/chains $(OWN)/chains/judged $(OWN)/shift $(OWN)/reset $(OWN)/negative:
	mkdir -p $@

# Each check leaves its report on a pass and NAME.failed on a failure; its
# last line is its verdict. A step that reruns first voids the verdicts that
# rest on it, so that none outlives a failed rerun.
# $(call void,checks)
void = rm -f $(foreach check,$(1),$(OWN)/$(check).rpt $(OWN)/$(check).failed)

# $(call judged,command)
judged = rm -f $@ $(basename $@).failed; \
	( $(1) ) > $@.tmp 2>&1; status=$$?; cat $@.tmp; \
	if [ $$status -eq 0 ] && tail -1 $@.tmp | grep -q '  PASS  '; then mv $@.tmp $@; \
	else mv $@.tmp $(basename $@).failed; exit 1; fi

# ---------------------------------------------------------------------------
# Netlists and parasitics of each level
# ---------------------------------------------------------------------------

signoff-export: $(OWN)/export/$(ENGINE).rpt $(OWN)/export/$(TOP).rpt

EXPORT_SCRIPTS := $(SIGNOFF_SCRIPTS)/export_level.tcl flow/common/libraries.tcl

$(OWN)/stamps/export_$(ENGINE).sum: signoff-force
	$(call stamp,$@,$(SIGNOFF_ENGINE_DEF) $(EXPORT_SCRIPTS),$(SIGNOFF_CHECKS))

$(OWN)/stamps/export_$(TOP).sum: signoff-force
	$(call stamp,$@,$(SIGNOFF_TOP_DEF) $(SIGNOFF_ENGINE_LEF) $(SIGNOFF_ENGINE_LIB) $(EXPORT_SCRIPTS),$(SIGNOFF_CHECKS))

$(OWN)/export/$(ENGINE).rpt: $(OWN)/stamps/export_$(ENGINE).sum | $(OWN)/export
	$(call void,$(filter-out layout_targets,$(SIGNOFF_CHECKS)))
	DEF=$(SIGNOFF_ENGINE_DEF) MACROS=fakeregfile_64x64 BLOCK_LEFS= BLOCK_LIBS= \
	  NETLIST=$(@D)/$(ENGINE).v SPEF=$(@D)/$(ENGINE).spef REPORT=$@.tmp \
	  timeout $(SIGNOFF_SECONDS) $(call layout,$(SIGNOFF_SCRIPTS)/export_level.tcl,$(@D)/$(ENGINE).log)
	mv $@.tmp $@

$(OWN)/export/$(TOP).rpt: $(OWN)/stamps/export_$(TOP).sum | $(OWN)/export
	$(call void,$(filter-out layout_targets,$(SIGNOFF_CHECKS)))
	DEF=$(SIGNOFF_TOP_DEF) MACROS=fakeram7_2048x39 BLOCK_LEFS=$(SIGNOFF_ENGINE_LEF) BLOCK_LIBS=$(SIGNOFF_ENGINE_LIB) \
	  NETLIST=$(@D)/$(TOP).v SPEF=$(@D)/$(TOP).spef REPORT=$@.tmp \
	  timeout $(SIGNOFF_SECONDS) $(call layout,$(SIGNOFF_SCRIPTS)/export_level.tcl,$(@D)/$(TOP).log)
	mv $@.tmp $@

EXPORTS := $(OWN)/export/$(ENGINE).rpt $(OWN)/export/$(TOP).rpt

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy
# ---------------------------------------------------------------------------

$(OWN)/stamps/timing.sum: signoff-force
	$(call stamp,$@,$(filter-out %/view.sdc,$(wildcard constraints/$(TOP)/*.sdc)) constraints/clock_period.sdc /opt/signoff/sdc.tcl \
	  $(SIGNOFF_SCRIPTS)/flat_timing.tcl flow/common/libraries.tcl flow/common/arrivals.tcl flow/castres_rte/port_hold.tcl,flat_timing clock_targets)

# One session a mode and corner, each engine's parasitics under its instance
flat_timing = MODE=$(1) CORNER=$(2) SDC=$(3) \
	TOP_NETLIST=$(OWN)/export/$(TOP).v TOP_SPEF=$(OWN)/export/$(TOP).spef \
	BLOCK_NETLIST=$(OWN)/export/$(ENGINE).v BLOCK_SPEF=$(OWN)/export/$(ENGINE).spef \
	BLOCK_INSTANCES="$(SIGNOFF_ENGINES)" MACROS="fakeram7_2048x39 fakeregfile_64x64" \
	REPORT=$(4).rpt.tmp ARRIVALS=$(4).tsv \
	timeout $(SIGNOFF_SECONDS) $(call layout,$(SIGNOFF_SCRIPTS)/flat_timing.tcl,$(4).log)

$(OWN)/timing/%.rpt: $(EXPORTS) $(OWN)/stamps/timing.sum | $(OWN)/timing
	$(call void,flat_timing clock_targets)
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(TOP)/$(word 1,$(subst _, ,$*)).sdc,$(basename $@))
	mv $@.tmp $@

$(OWN)/timing/%.tsv: $(OWN)/timing/%.rpt ;

signoff-flat-timing: $(OWN)/flat_timing.rpt

$(OWN)/flat_timing.rpt: $(TIMING_RUNS:%=$(OWN)/timing/%.rpt) $(SIGNOFF_SCRIPTS)/judge_timing.py
	@$(call judged,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/judge_timing.py --folder $(OWN)/timing \
	  --modes $(SIGNOFF_MODES) --corners $(SIGNOFF_CORNERS) --exports $(EXPORTS))

# The same constraints with clk at 250 ps (4 GHz) must fail on setup, and
# lose about the 750 ps (583 ps in the 1.2 GHz grade) taken off the period.
signoff-flat-timing-negative: $(EXPORTS) $(OWN)/timing/func_SS.rpt | $(OWN)/negative
	rm -rf $(OWN)/negative/timing
	mkdir -p $(OWN)/negative/timing
	CLK_PERIOD_PS=250 $(call flat_timing,func,SS,constraints/$(TOP)/func.sdc,$(OWN)/negative/timing/func_SS)
	mv $(OWN)/negative/timing/func_SS.rpt.tmp $(OWN)/negative/timing/func_SS.rpt
	if $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/judge_timing.py --folder $(OWN)/negative/timing --modes func --corners SS \
	     > $(OWN)/negative/flat_timing.log; then \
	  echo "FAIL flat timing passed a clock of 250 ps"; exit 1; \
	fi
	grep -q '^setup slack *FAIL' $(OWN)/negative/flat_timing.log
	awk '/^setup wns ps/ { print $$NF }' $(OWN)/timing/func_SS.rpt $(OWN)/negative/timing/func_SS.rpt \
	  | paste -s -d ' ' | awk '{ lost = $$1 - $$2; print "setup slack", $$1, "ps at the period,", $$2, "ps with 250 ps"; exit !(lost > 500) }'
	@echo "PASS flat timing fails on a clock of 250 ps: $$(grep '^setup slack' $(OWN)/negative/flat_timing.log)"

# ---------------------------------------------------------------------------
# Skew, shift gaps and shift group shares
# ---------------------------------------------------------------------------

signoff-clock-targets: $(OWN)/clock_targets.rpt

$(OWN)/clock_targets.rpt: $(TIMING_RUNS:%=$(OWN)/timing/%.rpt) $(SIGNOFF_SCRIPTS)/clock_targets.py
	@$(call judged,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_targets.py --folder $(OWN)/timing \
	  --modes $(SIGNOFF_MODES) --corners $(SIGNOFF_CORNERS))

# Engine 2's flops clocked 100 ps late in shift narrow one gap below 1 ns.
signoff-clock-targets-negative: $(foreach corner,$(SIGNOFF_CORNERS),$(OWN)/timing/shift_$(corner).rpt) | $(OWN)/negative
	rm -rf $(OWN)/negative/clocks
	mkdir -p $(OWN)/negative/clocks
	for corner in $(SIGNOFF_CORNERS); do \
	  cp $(OWN)/timing/shift_$$corner.rpt $(OWN)/negative/clocks/; \
	  awk 'BEGIN { FS = OFS = "\t" } $$2 == "u_engine2" { $$5 += 100 } { print }' \
	    $(OWN)/timing/shift_$$corner.tsv > $(OWN)/negative/clocks/shift_$$corner.tsv; \
	done
	if $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_targets.py --folder $(OWN)/negative/clocks --modes shift \
	     --corners $(SIGNOFF_CORNERS) > $(OWN)/negative/clock_targets.log; then \
	  echo "FAIL the clock targets passed a shift group 100 ps late"; exit 1; \
	fi
	grep -q '^shift gaps SS *FAIL' $(OWN)/negative/clock_targets.log
	grep -q 'gaps .*u_engine2 to u_engine3 0\.' $(OWN)/negative/clock_targets.log
	@echo "PASS the clock targets fail on a shift group 100 ps late: $$(grep -o 'u_engine2 to u_engine3 [0-9.]* ns' $(OWN)/negative/clock_targets.log | head -1)"

# ---------------------------------------------------------------------------
# Scan chains traced through the netlists
# ---------------------------------------------------------------------------

CHAIN_SCRIPTS := $(SIGNOFF_SCRIPTS)/scan_chains.py $(SIGNOFF_SCRIPTS)/design_files.py

$(OWN)/stamps/trace.sum: signoff-force
	$(call stamp,$@,$(CHAIN_SCRIPTS) $(SIGNOFF_LEFS),scan_chains scan_shift)

$(OWN)/stamps/chains.sum: signoff-force
	$(call stamp,$@,$(SIGNOFF_ENGINE_CHAINS) $(SIGNOFF_ENGINE_PARITY) $(SIGNOFF_TOP_CHAINS) $(SIGNOFF_TOP_PARITY),scan_chains)

# $(call trace_chains,top netlist,engine netlist,output folder,chain list options)
trace_chains = $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/scan_chains.py --top $(1) --block $(2) \
	--lef $(SIGNOFF_LEFS) --instances $(SIGNOFF_ENGINES) \
	--table $(3)/chains.tsv --constants $(3)/chain_constants.svh $(4)

chain_lists = --block-list $(SIGNOFF_ENGINE_CHAINS) --block-parity $(SIGNOFF_ENGINE_PARITY) \
	--top-list $(SIGNOFF_TOP_CHAINS) --top-parity $(SIGNOFF_TOP_PARITY)

# The chains' lengths and parities for the shift run come from the netlists
# alone, so the run goes ahead whatever the chain lists say.
$(OWN)/chains/chain_constants.svh: $(EXPORTS) $(OWN)/stamps/trace.sum | $(OWN)/chains
	$(call void,scan_shift)
	rm -f $@
	-$(call trace_chains,$(OWN)/export/$(TOP).v,$(OWN)/export/$(ENGINE).v,$(@D)) > $(@D)/trace.log 2>&1
	test -s $@

signoff-scan-chains: $(OWN)/scan_chains.rpt

$(OWN)/scan_chains.rpt: $(EXPORTS) $(OWN)/stamps/trace.sum $(OWN)/stamps/chains.sum | $(OWN)/chains/judged
	@$(call judged,$(call trace_chains,$(OWN)/export/$(TOP).v,$(OWN)/export/$(ENGINE).v,$(OWN)/chains/judged,$(chain_lists)))

# Chain 6's input port moved onto chain 0's: chain 0 forks, chain 6 is cut.
signoff-scan-chains-negative: $(EXPORTS) | $(OWN)/negative
	rm -rf $(OWN)/negative/chains
	mkdir -p $(OWN)/negative/chains
	sed 's/\([ ({,]\)scan_in\[6\]\([ ,})]\)/\1scan_in[0]\2/' $(OWN)/export/$(TOP).v > $(OWN)/negative/chains/$(TOP).v
	! cmp -s $(OWN)/export/$(TOP).v $(OWN)/negative/chains/$(TOP).v
	if $(call trace_chains,$(OWN)/negative/chains/$(TOP).v,$(OWN)/export/$(ENGINE).v,$(OWN)/negative/chains,$(chain_lists)) \
	     > $(OWN)/negative/scan_chains.log 2>&1; then \
	  echo "FAIL the chain check passed two chains on one input"; exit 1; \
	fi
	grep -q '^chain 6 .*FAIL' $(OWN)/negative/scan_chains.log
	@echo "PASS the chain check fails on two chains on one input: $$(grep '^chain 6 ' $(OWN)/negative/scan_chains.log)"

# ---------------------------------------------------------------------------
# Cell models for the simulator
# ---------------------------------------------------------------------------

$(OWN)/stamps/cells.sum: signoff-force
	$(call stamp,$@,$(wildcard $(ASAP7_CELLS)/*.v) $(SIGNOFF_SCRIPTS)/cell_models.py,scan_shift reset_state)

$(OWN)/cells.v: $(OWN)/stamps/cells.sum
	$(call void,scan_shift reset_state)
	$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/cell_models.py $(ASAP7_CELLS) $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

# The testbench's own lines, then its verdict; a run that stopped before
# giving one fails with the simulator's last words.
# $(call sim_verdict,log,detail pattern,check name)
sim_verdict = status=$$?; grep -E '^($(2)|$(3))  ?' $(1); \
	grep -q '^$(3)  ' $(1) || echo "$(3)  FAIL  no verdict, the simulator ended with $$status: $$(tail -1 $(1))"; \
	exit $$status

# $(call file_list,engine netlist,top netlist,testbench)
file_list = printf '%s\n' $(OWN)/cells.v $(MACRO_MODELS) $(1) $(2) $(3)

# Every macro instance under the name the netlists give it, with the clock
# and enable pins of its model (all active high) as references for the
# shift run. Too few of a master fail the run, and a name that does not
# resolve stops it without a verdict.
# $(call macro_pins,top netlist,engine netlist,include file)
macro_pins = awk -v engine=$(ENGINE) ' \
	BEGIN { count = 0 } \
	function add(parent, instance, master, pins,  label) { \
	  label = instance; sub(/^\\/, "", label); \
	  name[count] = (parent == "" ? "" : parent "/") label; \
	  path[count] = "dut." (parent == "" ? "" : parent ".") instance " "; \
	  kind[count] = master; wiring[count] = pins; count++ } \
	function strings(values,  i, text) { \
	  for (i = 0; i < count; i++) text = text (i ? ", " : "") "\"" values[i] "\""; \
	  return "\047{" text "}" } \
	FNR == NR && $$1 == engine { engines[++engine_count] = $$2 } \
	FNR == NR && $$1 == "fakeram7_2048x39" { add("", $$2, $$1, "clk ce_in clk we_in") } \
	FNR < NR && $$1 == "fakeregfile_64x64" { tables[++table_count] = $$2 } \
	END { \
	  for (e = 1; e <= engine_count; e++) for (t = 1; t <= table_count; t++) \
	    add(engines[e], tables[t], "fakeregfile_64x64", "rclk ren_in wclk wen_in"); \
	  for (i = 0; i < count; i++) { \
	    split(wiring[i], pin); \
	    clocks = clocks (i ? ", " : "") "\047{\"" pin[1] "\", \"" pin[3] "\"}"; \
	    enables = enables (i ? ", " : "") "\047{\"" pin[2] "\", \"" pin[4] "\"}"; \
	    for (p = 0; p < 2; p++) { \
	      assigns = assigns sprintf("assign macro_clock[%d][%d]  = %s.%s;\n", i, p, path[i], pin[2 * p + 1]); \
	      assigns = assigns sprintf("assign macro_enable[%d][%d] = %s.%s;\n", i, p, path[i], pin[2 * p + 2]) } } \
	  printf "localparam int    MACROS = %d;\n", count; \
	  printf "localparam string MACRO_NAME   [MACROS] = %s;\n", strings(name); \
	  printf "localparam string MACRO_MASTER [MACROS] = %s;\n", strings(kind); \
	  printf "localparam string MACRO_CLOCK  [MACROS][2] = \047{%s};\n", clocks; \
	  printf "localparam string MACRO_PIN    [MACROS][2] = \047{%s};\n", enables; \
	  printf "wire macro_clock  [MACROS][2];\nwire macro_enable [MACROS][2];\n%s", assigns }' \
	$(1) $(2) > $(3)

# $(call shift_files,engine netlist,top netlist,folder of macro_pins.svh)
shift_files = { $(call file_list,$(1),$(2),$(SIGNOFF_SCRIPTS)/scan_shift_tb.sv); echo +incdir+$(3); }

# Lines of the shift run that go into its report
shift_lines = chain [0-9]+|macros?

signoff-scan-shift: $(OWN)/scan_shift.rpt

$(OWN)/scan_shift.rpt: $(OWN)/cells.v $(OWN)/chains/chain_constants.svh $(EXPORTS) $(MACRO_MODELS) \
                       $(SIGNOFF_SCRIPTS)/scan_shift_tb.sv $(SIGNOFF_SCRIPTS)/top_harness.svh | $(OWN)/shift
	$(call macro_pins,$(OWN)/export/$(TOP).v,$(OWN)/export/$(ENGINE).v,$(OWN)/shift/macro_pins.svh)
	$(call shift_files,$(OWN)/export/$(ENGINE).v,$(OWN)/export/$(TOP).v,$(OWN)/shift) > $(OWN)/shift/files.f
	@$(call judged,$(call netlist_sim,$(OWN)/shift/files.f,scan_shift_tb,$(OWN)/chains,$(OWN)/shift/cache,$(OWN)/shift/sim.log) \
	  ; $(call sim_verdict,$(OWN)/shift/sim.log,$(shift_lines),scan shift))

.PHONY: signoff-scan-shift-chain-negative signoff-scan-shift-enable-negative

signoff-scan-shift-negative: signoff-scan-shift-chain-negative signoff-scan-shift-enable-negative

# The first scan input of the engine tied low cuts one chain in each engine.
signoff-scan-shift-chain-negative: $(OWN)/cells.v $(OWN)/chains/chain_constants.svh $(EXPORTS) | $(OWN)/negative
	rm -rf $(OWN)/negative/shift
	mkdir -p $(OWN)/negative/shift
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(OWN)/export/$(ENGINE).v > $(OWN)/negative/shift/$(ENGINE).v
	! cmp -s $(OWN)/export/$(ENGINE).v $(OWN)/negative/shift/$(ENGINE).v
	$(call macro_pins,$(OWN)/export/$(TOP).v,$(OWN)/negative/shift/$(ENGINE).v,$(OWN)/negative/shift/macro_pins.svh)
	$(call shift_files,$(OWN)/negative/shift/$(ENGINE).v,$(OWN)/export/$(TOP).v,$(OWN)/negative/shift) > $(OWN)/negative/shift/files.f
	if $(call netlist_sim,$(OWN)/negative/shift/files.f,scan_shift_tb,$(OWN)/chains,$(OWN)/negative/shift/cache,$(OWN)/negative/shift/sim.log); then \
	  echo "FAIL the shift run passed a cut chain"; exit 1; \
	fi
	grep -q '^scan shift  FAIL' $(OWN)/negative/shift/sim.log
	@echo "PASS the shift run fails on a cut chain: $$(grep '^scan shift' $(OWN)/negative/shift/sim.log)"

# The first sample buffer's ce_in moved onto a top chain's scan input, which
# toggles at the shift edges of that buffer's clock, must fail the buffer.
signoff-scan-shift-enable-negative: $(OWN)/cells.v $(OWN)/chains/chain_constants.svh $(EXPORTS) | $(OWN)/negative
	rm -rf $(OWN)/negative/enable
	mkdir -p $(OWN)/negative/enable
	sed '0,/\.ce_in([^)]*)/s//.ce_in(scan_in[24])/' $(OWN)/export/$(TOP).v > $(OWN)/negative/enable/$(TOP).v
	! cmp -s $(OWN)/export/$(TOP).v $(OWN)/negative/enable/$(TOP).v
	awk '$$1 == "fakeram7_2048x39" { name = $$2 } /\.ce_in\(scan_in\[24\]\)/ { sub(/^\\/, "", name); print name; exit }' \
	  $(OWN)/negative/enable/$(TOP).v > $(OWN)/negative/enable/buffer.txt
	test -s $(OWN)/negative/enable/buffer.txt
	$(call macro_pins,$(OWN)/negative/enable/$(TOP).v,$(OWN)/export/$(ENGINE).v,$(OWN)/negative/enable/macro_pins.svh)
	$(call shift_files,$(OWN)/export/$(ENGINE).v,$(OWN)/negative/enable/$(TOP).v,$(OWN)/negative/enable) > $(OWN)/negative/enable/files.f
	if $(call netlist_sim,$(OWN)/negative/enable/files.f,scan_shift_tb,$(OWN)/chains,$(OWN)/negative/enable/cache,$(OWN)/negative/enable/sim.log); then \
	  echo "FAIL the shift run passed a sample buffer enabled by a scan input"; exit 1; \
	fi
	grep -q '^scan shift  FAIL' $(OWN)/negative/enable/sim.log
	grep -F "macro $$(cat $(OWN)/negative/enable/buffer.txt) " $(OWN)/negative/enable/sim.log \
	  | grep -q '  FAIL  .* [1-9][0-9]* of [0-9]* edges of [a-z0-9_]* active'
	@echo "PASS the shift run fails on a sample buffer enabled by a scan input: $$(grep -F "macro $$(cat $(OWN)/negative/enable/buffer.txt) " $(OWN)/negative/enable/sim.log)"

# ---------------------------------------------------------------------------
# Outputs known after reset, in four states
# ---------------------------------------------------------------------------

signoff-reset-state: $(OWN)/reset_state.rpt

$(OWN)/reset_state.rpt: $(OWN)/cells.v $(EXPORTS) $(MACRO_MODELS) $(SIGNOFF_SCRIPTS)/reset_state_tb.sv $(SIGNOFF_SCRIPTS)/top_harness.svh | $(OWN)/reset
	$(call file_list,$(OWN)/export/$(ENGINE).v,$(OWN)/export/$(TOP).v,$(SIGNOFF_SCRIPTS)/reset_state_tb.sv) > $(OWN)/reset/files.f
	@$(call judged,$(call netlist_sim,$(OWN)/reset/files.f,reset_state_tb,$(OWN)/reset,$(OWN)/reset/cache,$(OWN)/reset/sim.log) \
	  ; $(call sim_verdict,$(OWN)/reset/sim.log,UNKNOWN|NOT ZERO,reset state))

# A lane valid output left undriven must be found unknown.
signoff-reset-state-negative: $(OWN)/cells.v $(EXPORTS) | $(OWN)/negative
	rm -rf $(OWN)/negative/reset
	mkdir -p $(OWN)/negative/reset
	sed 's/(east_valid\[2\])/(cut_east_valid)/' $(OWN)/export/$(TOP).v > $(OWN)/negative/reset/$(TOP).v
	! cmp -s $(OWN)/export/$(TOP).v $(OWN)/negative/reset/$(TOP).v
	$(call file_list,$(OWN)/export/$(ENGINE).v,$(OWN)/negative/reset/$(TOP).v,$(SIGNOFF_SCRIPTS)/reset_state_tb.sv) > $(OWN)/negative/reset/files.f
	if $(call netlist_sim,$(OWN)/negative/reset/files.f,reset_state_tb,$(OWN)/negative/reset,$(OWN)/negative/reset/cache,$(OWN)/negative/reset/sim.log); then \
	  echo "FAIL the reset run passed an undriven output"; exit 1; \
	fi
	grep -q '^UNKNOWN east_valid\[2\]' $(OWN)/negative/reset/sim.log
	@echo "PASS the reset run fails on an undriven output: $$(grep '^reset state' $(OWN)/negative/reset/sim.log)"

# ---------------------------------------------------------------------------
# Cell mix, engine utilization and channels
# ---------------------------------------------------------------------------

$(OWN)/stamps/layout.sum: signoff-force
	$(call stamp,$@,$(SIGNOFF_ENGINE_DEF) $(SIGNOFF_TOP_DEF) $(SIGNOFF_LEFS) \
	  $(SIGNOFF_SCRIPTS)/layout_targets.py $(SIGNOFF_SCRIPTS)/design_files.py,layout_targets)

# $(call layout_targets,engine DEF,top DEF)
layout_targets = $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/layout_targets.py \
	--engine-def $(1) --top-def $(2) --lef $(SIGNOFF_LEFS) --engine $(ENGINE)

signoff-layout-targets: $(OWN)/layout_targets.rpt

$(OWN)/layout_targets.rpt: $(OWN)/stamps/layout.sum
	@$(call judged,$(call layout_targets,$(SIGNOFF_ENGINE_DEF),$(SIGNOFF_TOP_DEF)))

# Engine 2 moved 3 um east widens the vertical channel past 12 um.
signoff-layout-targets-negative: | $(OWN)/negative
	rm -rf $(OWN)/negative/layout
	mkdir -p $(OWN)/negative/layout
	awk '$$1 == "-" && $$2 == "u_engine2" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 3000; break } } { print }' \
	  $(SIGNOFF_TOP_DEF) > $(OWN)/negative/layout/$(TOP).def
	! cmp -s $(SIGNOFF_TOP_DEF) $(OWN)/negative/layout/$(TOP).def
	if $(call layout_targets,$(SIGNOFF_ENGINE_DEF),$(OWN)/negative/layout/$(TOP).def) > $(OWN)/negative/layout_targets.log; then \
	  echo "FAIL the layout targets passed a 15 um channel"; exit 1; \
	fi
	grep -q '^channel widths *FAIL' $(OWN)/negative/layout_targets.log
	@echo "PASS the layout targets fail on a wide channel: $$(grep '^channel widths' $(OWN)/negative/layout_targets.log | cut -c1-120)"

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

signoff-own: $(foreach check,$(subst _,-,$(SIGNOFF_CHECKS)),signoff-$(check))

signoff-negative: $(foreach check,$(subst _,-,$(SIGNOFF_CHECKS)),signoff-$(check)-negative)

# The verdict of each check; one that left no report did not run.
signoff-summary:
	@for check in $(SIGNOFF_CHECKS); do \
	  if [ -f $(OWN)/$$check.rpt ]; then tail -1 $(OWN)/$$check.rpt; \
	  elif [ -f $(OWN)/$$check.failed ]; then tail -1 $(OWN)/$$check.failed; \
	  else echo "$$check  FAIL  did not run"; fi; \
	done

# Targets built beside the sign-off runs, which the own checks need
SIGNOFF_BESIDE ?=

# Every level from its sources to GDS, then each level's whole sign-off run
# under the release bars in the functional and the shift workload, then the
# project's own checks and their negative tests. The engine's runs go first,
# because the top's runs read their verdicts, and overlap the top's layout.
# The top's shift run starts once its func run has built the two models of
# its mutant check (below). Every step runs even after one fails, and the
# run ends non-zero if any did. Each run's console goes to
# $(OWN)/runs/NAME-WORKLOAD.log and its exit status beside it.
signoff:
	$(call void,$(SIGNOFF_CHECKS))
	mkdir -p $(OWN)/runs
	rm -f $(OWN)/failed_steps $(OWN)/runs/*.status $(OWN)/runs/*.started
	$(MAKE) --no-print-directory -k -j$(words 1 signoff-runs $(SIGNOFF_BESIDE)) signoff-runs $(SIGNOFF_BESIDE) \
	  || echo "layout or sign-off runs did not complete" >> $(OWN)/failed_steps
	for run in $(SIGNOFF_RUNS); do \
	  if [ ! -f $(OWN)/runs/$$run.status ]; then echo "$$run sign-off run did not start" >> $(OWN)/failed_steps; \
	  elif [ "$$(cat $(OWN)/runs/$$run.status)" != 0 ]; then echo "$$run sign-off run" >> $(OWN)/failed_steps; fi; \
	  tail -n 1 $(OWN)/runs/$$run.log 2>/dev/null | sed "s/^/$$run: /"; \
	done
	$(MAKE) --no-print-directory -k signoff-own || echo "own checks" >> $(OWN)/failed_steps
	$(MAKE) --no-print-directory -k signoff-negative || echo "negative tests" >> $(OWN)/failed_steps
	$(MAKE) --no-print-directory signoff-summary
	@if [ -s $(OWN)/failed_steps ]; then echo "failed: $$(paste -s -d ',' $(OWN)/failed_steps)"; exit 1; fi

SIGNOFF_RUNS := $(ENGINE_LEVEL)-func $(ENGINE_LEVEL)-shift $(TOP_LEVEL)-func $(TOP_LEVEL)-shift

signoff-runs: $(OWN)/runs/$(TOP_LEVEL)-func.status $(OWN)/runs/$(TOP_LEVEL)-shift.status

# Cores for each level's runs. The top's mutant check builds two models of
# about 23 GB each at its start, which the sign-off command builds side by
# side when it has more than one core: on a machine of 48 GB without swap
# the kernel then ends one of them. The top's runs therefore take one core,
# and its shift run starts only when its func run has built both models
# (scripts/signoff/wait_for_models.sh), so that the two runs overlap outside
# that window. An empty value leaves the command's default.
# Further options of every whole run, such as --record for a level's first
# runs, whose figures the record check compares later runs with
SIGNOFF_FLAGS ?=

SIGNOFF_JOBS_$(ENGINE_LEVEL) ?=
SIGNOFF_JOBS_$(TOP_LEVEL)    ?= 1
signoff_jobs = $(if $(SIGNOFF_JOBS_$(1)),-j $(SIGNOFF_JOBS_$(1)))

# A level's configuration is signoff/LEVEL.toml unless SIGNOFF_CONFIG_LEVEL
# names another.
# Each run applies the release bars (--release): a whole run under them
# makes every check of a plain run, and fails as well on anything open in
# the pending lists, so one run a level and workload serves both.
# $(call signoff_run,level,workload,prerequisites[,command before the run])
define signoff_run
$(OWN)/runs/$(1)-$(2).status: $(3) FORCE
	mkdir -p $$(@D)
	$(4)
	touch $(OWN)/runs/$(1)-$(2).started
	signoff run $(or $(SIGNOFF_CONFIG_$(1)),signoff/$(1).toml) -D workload=$(2) --release $$(call signoff_jobs,$(1)) $(SIGNOFF_FLAGS) > $(OWN)/runs/$(1)-$(2).log 2>&1; echo $$$$? > $$@
	tail -n 1 $(OWN)/runs/$(1)-$(2).log
endef

# The top's func run has built both models of its mutant check, or ended
wait_for_top_func = bash $(SIGNOFF_SCRIPTS)/wait_for_models.sh build/signoff/$(TOP_LEVEL)-func \
	$(OWN)/runs/$(TOP_LEVEL)-func.started $(OWN)/runs/$(TOP_LEVEL)-func.status

$(eval $(call signoff_run,$(ENGINE_LEVEL),func,$(ENGINE_BUILD)/final.gds $(ENGINE_DESIGN)))
$(eval $(call signoff_run,$(ENGINE_LEVEL),shift,$(OWN)/runs/$(ENGINE_LEVEL)-func.status))
$(eval $(call signoff_run,$(TOP_LEVEL),func,$(OWN)/runs/$(ENGINE_LEVEL)-shift.status $(SIGNOFF_FINAL)))
$(eval $(call signoff_run,$(TOP_LEVEL),shift,$(OWN)/runs/$(ENGINE_LEVEL)-shift.status $(SIGNOFF_FINAL),$(wait_for_top_func)))
