# ---------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and proof tools
# ---------------------------------------------------------------------------

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

# Every run takes the same fixed thread count, so that runs repeat exactly.
THREADS  ?= 4
FLAVOURS ?= RVT LVT

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Standard cells at SS for each flavour that the layout may hold, then the
# macros named in $(1).
ss_libraries = $(foreach vt,$(LAYOUT_FLAVOURS),$(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
               $(foreach macro,$(1),$(ASAP7_LIBS)/$(macro).lib)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,top,folder,sdc,file list,macro Liberty)
synthesize = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) files=$(4) \
               "macros=$(5)" "flavours=$(FLAVOURS)" threads=$(THREADS) > $(2)/synth.log 2>&1

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,script,log): one session of OpenROAD commands.
layout = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# As above, but a name that matches nothing or a dropped command stops the
# session with an error. Unclocked registers and unconstrained endpoints
# (STA-9762, STA-9764) are let pass here, because a mode may stop a clock:
# they are judged over all modes afterwards.
layout_strict = $(PNR) --no-guess --allow STA-9762,STA-9764 -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The same for a level that reads hardened blocks by their views. Until the
# chains are stitched, a block's scan outputs are constant and its view gives
# them no arcs (STA-9716). A view can't tell which of its pins the top ties
# or drives from one net (STA-3792, STA-3793), which case analysis settles.
layout_strict_views = $(PNR) --no-guess --allow STA-9762,STA-9764,STA-9716,STA-3792,STA-3793 -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
#
# $(call reference,top,file list,macros,output)
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(call ss_libraries,$(3))) \
              --remove-port scan_out --findings $(4).findings -o $(4) $$(cat $(2)) > $(4).log 2>&1

# The netlist must agree with the reference whatever value an x of the
# reference holds (golden_x: free), the stricter of the two settings: an x
# that reaches an output then fails the proof instead of passing unseen. The
# reference's findings list each x and stand beside it for review.
#
# $(call equivalence_job,top,macros,clocks,job file)
equivalence_job = { \
  echo "input_paths:"; \
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  for lib in $(call ss_libraries,$(2)); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(foreach clock,$(3),'$(clock)',)]" | sed 's/,]/]/'; \
  echo "control_rule: off"; \
  echo "constants: {scan_enable: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "budget_wall_s: 900"; \
  echo "threads: $(THREADS)"; \
} > $(4)

# $(call prove,folder): only exit 0 passes; 2 is no answer, not a pass.
prove = ( cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 )
