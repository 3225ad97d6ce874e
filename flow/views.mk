# HAND-OFF VIEWS
# Included by the main Makefile after the backend rules, whose stamp rule and run macro these reuse.
.PHONY: views views_check signoff
VIEWS := $(OUT)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

VIEW_FILES := $(VIEWS)/creek.lef $(VIEWS)/creek_pins.csv $(VIEWS)/creek.v $(VIEWS)/creek_lvs.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/creek_$(corner).spef $(VIEWS)/creek_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/creek_$(mode).sdc)
VIEW_CHECKS := $(VIEWS)/check/abstract.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check/parasitics_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/check/constraints_$(mode).txt)

views: $(VIEW_FILES) $(VIEW_CHECKS)
views_check: $(VIEW_CHECKS)

# INPUT STAMP
INPUTS_views = $(OUT)/final/creek.odb $(OUT)/final/creek_lvs.v flow/views.tcl flow/pin_order.tcl \
  flow/parasitics.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
$(OUT)/views/inputs.sha: $(OUT)/final/creek.gds

# VIEWS
# Every view has an openroad session of its own, and a timing model's session loads its corner alone.
VIEW_RUN = env STAGE_DIR=$(VIEWS) INPUT=$(OUT)/final/creek.odb

$(VIEWS)/creek.lef: $(VIEWS)/inputs.sha
	$(call run,views_abstract,$(VIEW_RUN) VIEW=abstract $(OPENROAD) flow/views.tcl)

$(VIEWS)/creek_pins.csv: $(VIEWS)/inputs.sha
	$(call run,views_pins,$(VIEW_RUN) $(OPENROAD) flow/pin_order.tcl)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/creek_$(corner).spef) &: $(VIEWS)/inputs.sha
	$(call run,views_spef,$(VIEW_RUN) VIEW=parasitics $(OPENROAD) flow/views.tcl)

$(VIEWS)/creek_%.lib: $(VIEWS)/creek_%.spef scripts/model_arcs.py
	$(call run,views_lib_$*,$(VIEW_RUN) VIEW=model CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/creek_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/creek_$(corner).spef)
	$(call run,views_sdc_$*,$(VIEW_RUN) VIEW=constraints MODE=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/creek.v: $(VIEWS)/inputs.sha
	$(call run,views_netlist,$(VIEW_RUN) VIEW=netlist $(OPENROAD) flow/views.tcl)

# The final stage already writes the netlist with supplies and without fill for LVS.
$(VIEWS)/creek_lvs.v: $(VIEWS)/inputs.sha
	cp $(OUT)/final/creek_lvs.v $@

# READ-BACK
# Each view is read in a fresh session: the abstract and the models against each other, the parasitics
# against the netlist, and the constraints against the netlist, where any warning counts as a failure.
CHECK_RUN = env VIEWS=$(VIEWS) REPORT=$@

$(VIEWS)/check/abstract.txt: $(VIEWS)/creek.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/creek_$(corner).lib) flow/views_check.tcl
	@mkdir -p $(@D)
	$(call run,views_check_abstract,$(CHECK_RUN) CHECK=abstract $(OPENROAD) flow/views_check.tcl)

$(VIEWS)/check/parasitics_%.txt: $(VIEWS)/creek_%.spef $(VIEWS)/creek.v flow/views_check.tcl
	@mkdir -p $(@D)
	$(call run,views_check_spef_$*,$(CHECK_RUN) CHECK=parasitics CORNER=$* $(OPENROAD) flow/views_check.tcl)

$(VIEWS)/check/constraints_%.txt: $(VIEWS)/creek_%.sdc $(VIEWS)/creek.v flow/views_check.tcl
	@mkdir -p $(@D)
	$(call run,views_check_sdc_$*,$(CHECK_RUN) CHECK=constraints MODE=$* $(OPENROAD) flow/views_check.tcl)

# ABSTRACT AGAINST FLAT
# Each corner's model in a wrapper against the flat netlist with that corner's parasitics and cell
# libraries, port by port, each session with its corner alone. The report keeps two self-tests, which
# must fail: one output budget 100 ps longer, and another corner's model in place of the corner's own.
ABSTRACT_COMPARE_TARGETS := $(foreach corner,$(VIEW_CORNERS),abstract_compare_$(corner))
.PHONY: abstract_compare $(ABSTRACT_COMPARE_TARGETS)
abstract_compare: $(ABSTRACT_COMPARE_TARGETS)
$(ABSTRACT_COMPARE_TARGETS): abstract_compare_%: $(VIEWS)/check/abstract_compare_%.txt

$(VIEWS)/check/abstract_compare_%.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/creek_$(corner).lib) $(VIEWS)/creek_%.spef \
  $(VIEWS)/creek.v $(VIEWS)/creek.lef scripts/abstract_compare.tcl constraints/func.sdc flow/settings.tcl
	@mkdir -p $(@D)
	$(call run,abstract_compare_$*,$(CHECK_RUN) CORNER=$* $(OPENROAD) scripts/abstract_compare.tcl)

# MODEL CORRECTIONS
# model_arcs.py on a small model and its corrections, and on broken copies of them that must fail.
.PHONY: model_arcs_test
model_arcs_test:
	$(PYTHON) scripts/test_model_arcs.py

# SIGN-OFF
# The whole flow to GDS, the views, the sign-off run and the project's own checks. Every step runs, a
# failed one fails the target, and the last lines count them and give the elapsed time.
# The sign-off configuration names its files under build/, so with another BUILD the run would judge
# other files: that step then fails at once.
SIGNOFF_OWN_CHECKS = reset_sim check clock_route scan_sim power_ratio
SIGNOFF_STEPS = \
  "$(MAKE) --no-print-directory final" \
  "$(MAKE) --no-print-directory views abstract_compare" \
  "if [ ! $(BUILD) -ef build ]; then echo 'signoff/creek.toml reads build/, not $(BUILD)'; exit 1; fi; \
    signoff run signoff/creek.toml --record --out $(BUILD)/signoff" \
  $(foreach target,$(SIGNOFF_OWN_CHECKS),"$(MAKE) --no-print-directory $(target)")

signoff:
	@start=$$(date +%s); passed=0; failed=0; \
	export RUN_ID=$$(date +%s%N); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  begin=$$(date +%s); \
	  if bash -o pipefail -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== FAILED: $$step"; fi; \
	  echo "== $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
