# ---------------------------------------------------------------------------
# drop_in.mk : a speed grade's abstracts against the released block's
# ---------------------------------------------------------------------------

# The engine's view and the top's hand-off abstract of the grade must have
# the size, pin names, layers and pin places of the released block's, so
# that chip integration changes only the views. The released abstracts are
# built by a make without the grade's settings (released_make in
# flow/grade_1200.mk), in their own folders.
RELEASED_ENGINE_LEF := build/$(ENGINE)/views/$(ENGINE).lef
RELEASED_TOP_LEF    := build/handoff/$(TOP).lef
GRADE_ENGINE_LEF    := $(ENGINE_BUILD)/views/$(ENGINE).lef
GRADE_TOP_LEF       := $(HANDOFF)/$(TOP).lef

.PHONY: released-abstracts

# make signoff builds them beside the grade's sign-off runs.
SIGNOFF_BESIDE += released-abstracts

released-abstracts: $(RELEASED_TOP_DEF)
	$(released_make) engine-views top-gds
	$(released_make) $(RELEASED_TOP_LEF)

# $(call drop_in,engine LEF,top LEF)
drop_in = $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/drop_in.py \
	--pair $(RELEASED_ENGINE_LEF) $(1) --pair $(RELEASED_TOP_LEF) $(2)

signoff-drop-in: $(OWN)/drop_in.rpt

$(OWN)/drop_in.rpt: released-abstracts $(GRADE_ENGINE_LEF) $(GRADE_TOP_LEF) $(SIGNOFF_SCRIPTS)/drop_in.py
	@mkdir -p $(@D)
	@$(call judged,$(call drop_in,$(GRADE_ENGINE_LEF),$(GRADE_TOP_LEF)))

# The engine's clk pin moved 1 um east must fail, with the pin named.
signoff-drop-in-negative: released-abstracts $(GRADE_ENGINE_LEF) $(GRADE_TOP_LEF) | $(OWN)/negative
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0; $$0 = "        " $$0 } { print }' \
	  $(GRADE_ENGINE_LEF) > $(OWN)/negative/$(ENGINE).lef
	! cmp -s $(GRADE_ENGINE_LEF) $(OWN)/negative/$(ENGINE).lef
	if $(call drop_in,$(OWN)/negative/$(ENGINE).lef,$(GRADE_TOP_LEF)) > $(OWN)/negative/drop_in.log; then \
	  echo "FAIL the drop-in check passed a moved pin"; exit 1; \
	fi
	grep -q '^$(ENGINE) pin shapes  FAIL  1 pins differ in layer or place, first clk' $(OWN)/negative/drop_in.log
	@echo "PASS the drop-in check fails on a moved pin: $$(grep '^$(ENGINE) pin shapes' $(OWN)/negative/drop_in.log | cut -c1-100)"
