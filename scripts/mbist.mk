# ---------------------------------------------------------------------------
# mbist.mk : March C- through the TAP on the final netlists
# ---------------------------------------------------------------------------

MBIST_TB     := $(SIGNOFF_SCRIPTS)/mbist_tb.sv
MBIST_INPUTS := $(OWN)/cells.v $(EXPORTS) $(MACRO_MODELS) $(MBIST_TB) $(SIGNOFF_SCRIPTS)/top_harness.svh
MBIST_FAULTS := none buffer table

# Judged, voided and summed up with the other own checks
SIGNOFF_CHECKS += mbist

.PHONY: signoff-mbist signoff-mbist-negative

signoff-own: signoff-mbist
signoff-negative: signoff-mbist-negative

$(OWN)/mbist:
	mkdir -p $@

# $(call mbist_sim,folder,fault,expectation)
mbist_sim = $(call netlist_sim,$(1)/files.f +fault=$(2) +expect=$(3),mbist_tb,$(1),$(1)/cache,$(1)/$(2).log)

# One case: its command, the bench's lines, the wall time. A case passes
# only on the simulator's exit 0 and a PASS verdict in its own log.
# $(call mbist_case,folder,fault)
mbist_case = echo "case $(2)"; echo '  $(call mbist_sim,$(1),$(2),$(2))'; \
	begin=$$(date +%s); \
	( $(call mbist_sim,$(1),$(2),$(2)); $(call sim_verdict,$(1)/$(2).log,step,mbist) ) \
	  && grep -q '^mbist  PASS  ' $(1)/$(2).log || failed="$$failed $(2)"; \
	echo "  wall time $$(( $$(date +%s) - begin )) s"

signoff-mbist: $(OWN)/mbist.rpt

$(OWN)/mbist.rpt: $(MBIST_INPUTS) | $(OWN)/mbist
	$(call file_list,$(OWN)/export/$(ENGINE).v,$(OWN)/export/$(TOP).v,$(MBIST_TB)) > $(OWN)/mbist/files.f
	@$(call judged,failed=; \
	  $(foreach fault,$(MBIST_FAULTS),$(call mbist_case,$(OWN)/mbist,$(fault));) \
	  if [ -z "$$failed" ]; then \
	    echo "mbist  PASS  $(words $(MBIST_FAULTS)) of $(words $(MBIST_FAULTS)) cases on the final netlists (faults: $(MBIST_FAULTS))"; \
	  else echo "mbist  FAIL  cases failed:$$failed"; exit 1; fi)

# A stuck bit in engine 1's second table, with the bench told that every
# macro is clean, must fail with that table named.
signoff-mbist-negative: $(MBIST_INPUTS)
	rm -rf $(OWN)/mbist_negative
	mkdir -p $(OWN)/mbist_negative
	$(call file_list,$(OWN)/export/$(ENGINE).v,$(OWN)/export/$(TOP).v,$(MBIST_TB)) > $(OWN)/mbist_negative/files.f
	if $(call netlist_sim,$(OWN)/mbist_negative/files.f +fault=table +expect=none,mbist_tb,$(OWN)/mbist_negative,$(OWN)/mbist_negative/cache,$(OWN)/mbist_negative/sim.log); then \
	  echo "FAIL the MBIST run passed a stuck bit"; exit 1; \
	fi
	grep -q '^step  FAIL  march: .*fail bits engine 1 table 1, expected none' $(OWN)/mbist_negative/sim.log
	grep -q '^mbist  FAIL  ' $(OWN)/mbist_negative/sim.log
	@echo "PASS the MBIST run fails on a stuck bit: $$(grep '^step  FAIL  march' $(OWN)/mbist_negative/sim.log)"
