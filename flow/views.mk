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

# SIGN-OFF RUN
# One configuration's sign-off run with its own folder; the last line of its output is the verdict.
# The sign-off configuration names its files under build/, so with another BUILD the run would judge
# other files: the target then fails at once.
.PHONY: signoff_run stage_hashes
SIGNOFF_CONFIG_base := signoff/creek.toml
SIGNOFF_CONFIG_eco := signoff/creek_eco.toml
SIGNOFF_OUT_base := $(BUILD)/signoff
SIGNOFF_OUT_eco := $(BUILD)/signoff_eco

signoff_run:
	@if [ ! $(BUILD) -ef build ]; then echo '$(SIGNOFF_CONFIG_$(CONFIG)) reads build/, not $(BUILD)'; exit 1; fi
	signoff run $(SIGNOFF_CONFIG_$(CONFIG)) --record --out $(SIGNOFF_OUT_$(CONFIG)) 2>&1 | tee $(SIGNOFF_OUT_$(CONFIG)).txt

# STAGE OUTPUTS BY CONTENT
# The first 16 hex digits of the SHA-256 of every stage's database and netlist in both folders, so
# that runs can be compared stage by stage.
stage_hashes:
	scripts/stage_hashes.sh $(BUILD) | tee $(BUILD)/stage_hashes.txt

# SIGN-OFF
# The whole flow to GDS of both configurations, their views, sign-off runs and the project's own
# checks. After the base final stage, release 1.2.1's change, views and sign-off run on the critical path
# with THREADS, and the base's views, sign-off and checks beside them with SIDE_THREADS. Every step
# runs, a failed one fails the target, and a step whose input failed in the same run reports that
# and is not rebuilt (RUN_ID). The last lines count the steps of each configuration, give both verdict
# lines and the elapsed time.
SIDE_THREADS ?= 4
SIGNOFF_OWN_CHECKS = reset_sim check clock_route scan_sim power_ratio
SIGNOFF_FIRST_STEPS = "$(MAKE) --no-print-directory final"
SIGNOFF_BASE_STEPS = \
  "$(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) views abstract_compare" \
  "$(MAKE) --no-print-directory signoff_run" \
  $(foreach target,$(SIGNOFF_OWN_CHECKS) check_final,"$(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) $(target)")
SIGNOFF_ECO_STEPS = \
  "$(MAKE) --no-print-directory eco_synth" \
  "$(MAKE) --no-print-directory CONFIG=eco final" \
  "$(MAKE) --no-print-directory CONFIG=eco views abstract_compare" \
  "$(MAKE) --no-print-directory CONFIG=eco signoff_run" \
  $(foreach target,$(SIGNOFF_OWN_CHECKS),"$(MAKE) --no-print-directory CONFIG=eco $(target)")
# The antenna check of a GDS takes half an hour, so both run in a lane of their own: the base's at
# once, the ECO's as soon as the ECO lane has gone past its final stage (its next step has begun, or
# the lane has ended), three hours at most. A failed ECO final stage is not rebuilt there (RUN_ID).
ECO_FINAL_DONE = grep -q -e '^== $(MAKE) --no-print-directory CONFIG=eco views' -e '^eco: ' $(BUILD)/signoff_eco.log
SIGNOFF_GDS_STEPS = \
  "$(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) antenna_gds" \
  "for i in \$$(seq 1080); do $(ECO_FINAL_DONE) && break; sleep 10; done; \
   $(ECO_FINAL_DONE) || { echo 'antenna_gds: FAILED: the ECO lane did not pass its final stage in three hours'; exit 1; }; \
   $(MAKE) --no-print-directory CONFIG=eco THREADS=$(SIDE_THREADS) antenna_gds"

# lane NAME STEP...: runs the steps in order and ends on the line 'NAME: P passed, F failed'.
LANE = lane() { \
  name=$$1; shift; passed=0; failed=0; \
  for step in "$$@"; do \
    echo "== $$step"; begin=$$(date +%s); \
    if bash -o pipefail -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== FAILED: $$step"; fi; \
    echo "== $$(( $$(date +%s) - begin )) s"; \
  done; \
  echo "$$name: $$passed passed, $$failed failed"; \
  test $$failed -eq 0; \
}

.PHONY: signoff signoff_base signoff_eco
signoff:
	@mkdir -p $(BUILD); start=$$(date +%s); rm -f $(SIGNOFF_OUT_base).txt $(SIGNOFF_OUT_eco).txt; \
	export RUN_ID=$${RUN_ID:-$$(date +%s%N)}; \
	$(LANE); \
	status=0; lane first $(SIGNOFF_FIRST_STEPS) | tee $(BUILD)/signoff_first.log || status=1; \
	echo "== base and release 1.2.1 lanes in parallel, logs in $(BUILD)/signoff_base.log and $(BUILD)/signoff_eco.log"; \
	lane base $(SIGNOFF_BASE_STEPS) > $(BUILD)/signoff_base.log 2>&1 & base=$$!; \
	lane eco $(SIGNOFF_ECO_STEPS) > $(BUILD)/signoff_eco.log 2>&1 & eco=$$!; \
	lane gds $(SIGNOFF_GDS_STEPS) > $(BUILD)/signoff_gds.log 2>&1 & gds=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$gds || status=1; \
	cat $(BUILD)/signoff_base.log $(BUILD)/signoff_gds.log $(BUILD)/signoff_eco.log; \
	$(MAKE) --no-print-directory stage_hashes || status=1; \
	counts() { sed -n 's/^[a-z]*: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' "$$@" | \
	  awk '{p += $$1; f += $$2; n++} END {if (n == 0) print "no step count"; else printf "%d passed, %d failed\n", p, f}'; }; \
	verdict() { if [ -s $$1 ]; then tail -n 1 $$1; else echo "no sign-off output $$1"; fi; }; \
	echo "base (release 1.2): $$(counts $(BUILD)/signoff_first.log $(BUILD)/signoff_base.log)"; \
	echo "antenna checks of both GDS: $$(counts $(BUILD)/signoff_gds.log)"; \
	echo "eco (release 1.2.1): $$(counts $(BUILD)/signoff_eco.log)"; \
	echo "base verdict: $$(verdict $(SIGNOFF_OUT_base).txt)"; \
	echo "eco verdict: $$(verdict $(SIGNOFF_OUT_eco).txt)"; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# One lane alone on a final base database already at hand, each with the make signoff's thread share.
signoff_base:
	@export RUN_ID=$${RUN_ID:-$$(date +%s%N)}; $(LANE); lane base $(SIGNOFF_BASE_STEPS)

signoff_eco:
	@export RUN_ID=$${RUN_ID:-$$(date +%s%N)}; $(LANE); lane eco $(SIGNOFF_ECO_STEPS)
