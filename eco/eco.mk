# Included by the main Makefile. Release 1.2.1 makes release 1.1's function by rewiring spare cells of
# the base flow's final database. The RTL, model and bench changes are patches applied to a copy under
# the build folder.
.PHONY: eco_src eco_synth

# PATCHED COPY
# The copy is made afresh on every call and only changed files are written, so that the content
# stamps of later stages see no change when the patches have none.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

eco_src:
	@rm -rf $(BUILD)/eco/src.new
	@mkdir -p $(BUILD)/eco/src.new $(ECO_SRC)
	@cp -r rtl tb model $(BUILD)/eco/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(BUILD)/eco/src.new < $$patch || { echo "eco_src: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(BUILD)/eco/src.new/ $(ECO_SRC)/
	@rm -rf $(BUILD)/eco/src.new
	@echo "eco_src: $(ECO_SRC) from $(ECO_PATCHES)"

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence with the ECO database, made by the base flow's synthesis script.
eco_synth: eco_src
	@$(MAKE) --no-print-directory CONFIG=eco $(BUILD)/creek_eco/synth/creek.v

# RELEASE 1.1 CASE SETS
# The sets whose expectations change in release 1.1, written by the patched model under names of
# their own, so that the base bench keeps reading the 1.0 files.
ECO_CASE_SETS := ends_r2 edges_r2
ECO_GENERATE := env PYTHONDONTWRITEBYTECODE=1 CREEK_CASES=$(CURDIR)/tests/cases $(PYTHON) $(ECO_SRC)/model/generate.py
.PHONY: eco_cases eco_cases_check eco_model_test

eco_cases: eco_src
	$(ECO_GENERATE) --output tests/cases $(ECO_CASE_SETS)

# Every set of the patched model is written into a scratch folder and compared with tests/cases,
# which also shows that the 1.0 sets kept by release 1.1 need no new files.
eco_cases_check: eco_src
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	$(ECO_GENERATE) --output "$$scratch" > /dev/null; \
	for name in $(ECO_CASE_SETS); do \
	  test -f "$$scratch/$$name.hex" || { echo "eco_cases_check: the patched model writes no set $$name"; exit 1; }; \
	done; \
	differ=0; \
	for file in "$$scratch"/*; do \
	  if ! cmp -s "$$file" tests/cases/$$(basename "$$file"); then \
	    echo "eco_cases_check: tests/cases/$$(basename "$$file") differs from the patched model"; \
	    diff "$$file" tests/cases/$$(basename "$$file") | head -n 6; \
	    differ=$$((differ + 1)); \
	  fi; \
	done; \
	echo "eco_cases_check: $$(ls "$$scratch" | wc -l) files compared, $$differ differ"; \
	test $$differ -eq 0

eco_model_test: eco_src
	env PYTHONDONTWRITEBYTECODE=1 CREEK_CASES=$(CURDIR)/tests/cases $(PYTHON) -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'

# RELEASE 1.1 BENCH ON THE 1.0 RTL
# The run must fail, and among its error lines must be the clamped wedges of ends_r2, their count
# and the ID. Any other verdict fails the target, a run that could not be judged among them.
ECO_BASE_CONFIG ?= eco/creek_eco_base_rtl.toml
ECO_BASE_OUT := $(BUILD)/eco/bench-base-rtl
ECO_BASE_MISSES := \
  'position: ends_r2 wedge 0 (cycle [0-9]*): sv_pos 00000000 consistent 1, expected 00000000 consistent 0$$' \
  'position: ends_r2 wedge 3 (cycle [0-9]*): sv_pos ffffffff consistent 1, expected ffffffff consistent 0$$' \
  'ring: ends_r2 COUNT_INCONSISTENT against the case file: read 00000002, expected 00000004 ' \
  'ring: ID: read 43524b01, expected 43524b02 '
.PHONY: eco_bench_base_rtl

eco_bench_base_rtl: eco_src
	@mkdir -p $(BUILD)/eco
	@status=0; signoff run $(ECO_BASE_CONFIG) --only design,bench --out $(ECO_BASE_OUT) > $(ECO_BASE_OUT).txt 2>&1 || status=$$?; \
	grep -E '^[A-Z/]+ +(design|bench) ' $(ECO_BASE_OUT).txt || true; \
	tail -n 1 $(ECO_BASE_OUT).txt; \
	if [ $$status -ne 1 ] || ! tail -n 1 $(ECO_BASE_OUT).txt | grep -q '^SIGNOFF FAIL' \
	    || ! grep -q '^PASS  *design ' $(ECO_BASE_OUT).txt || ! grep -q '^FAIL  *bench ' $(ECO_BASE_OUT).txt; then \
	  echo "eco_bench_base_rtl: expected the design check to pass and the bench to fail (exit $$status)"; exit 1; \
	fi; \
	missing=0; \
	for line in $(ECO_BASE_MISSES); do \
	  if ! grep -h "$$line" $(ECO_BASE_OUT)/bench/run.*.log | head -n 1 | grep .; then \
	    echo "eco_bench_base_rtl: no error line matches: $$line"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	test $$missing -eq 0 && echo "eco_bench_base_rtl: the 1.1 bench fails on the 1.0 RTL as expected"

# ECO ON THE BASE DATABASE
# The base flow's final database is a plain file here, so that no base stage is rebuilt from these
# targets. In the ECO's configuration a missing base file stops make with its name; its rule runs
# only then (make -n prints it and goes on).
.PHONY: eco_patch eco_route eco_final
ECO_OUT := $(BUILD)/creek_eco
ECO_BASE := $(BASE_OUT)/final/creek.odb
ECO_STAGES := patch route final

ifeq ($(CONFIG),eco)
$(ECO_BASE) $(CHAINS):
	@echo "eco: $@ is missing: the base configuration's make final makes it"; exit 1
endif

# A base final stage that failed under this make signoff's RUN_ID may have left a database behind:
# the patch then reports it and does not run.
define base_final_check
	@if [ -n "$(RUN_ID)" ] && [ -f $(BASE_OUT)/logs/final.failed ] && [ "$$(cat $(BASE_OUT)/logs/final.failed)" = "$(RUN_ID)" ]; then \
	  echo "eco_patch: the base final stage FAILED earlier in this run, not run"; exit 1; \
	fi
endef

eco_patch: $(ECO_OUT)/patch/creek.odb
eco_route: $(ECO_OUT)/route/creek.odb
eco_final: $(ECO_OUT)/final/creek.gds

# INPUT STAMPS
# The base stamp rule serves build/creek alone, so the ECO's stages have an explicit rule of the
# same form.
INPUTS_eco_patch = $(ECO_BASE) eco/patch.tcl flow/spare_check.tcl flow/settings.tcl
INPUTS_eco_route = $(ECO_OUT)/patch/creek.odb $(ECO_OUT)/patch/nets.txt $(ECO_OUT)/patch/changes.txt eco/route.tcl \
  flow/spare_check.tcl flow/reroute.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_check.tcl flow/settings.tcl \
  constraints/func.sdc constraints/shift.sdc
INPUTS_eco_final = $(ECO_OUT)/route/creek.odb $(ECO_OUT)/route/changes.txt flow/final.tcl flow/spare_check.tcl flow/settings.tcl

$(foreach stage,$(ECO_STAGES),$(ECO_OUT)/$(stage)/inputs.sha): $(ECO_OUT)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PARAMS_eco_$*)'; sha256sum $(INPUTS_eco_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_$*: inputs changed"; fi

$(ECO_OUT)/patch/inputs.sha: $(ECO_BASE)
$(ECO_OUT)/route/inputs.sha: $(ECO_OUT)/patch/creek.odb
$(ECO_OUT)/final/inputs.sha: $(ECO_OUT)/route/creek.odb

# STAGES
# The ECO logs its stages and their times under its own folder.
$(ECO_OUT)/patch/creek.odb $(ECO_OUT)/route/creek.odb $(ECO_OUT)/final/creek.gds $(ECO_OUT)/final/creek.odb \
  $(ECO_OUT)/final/creek.v $(ECO_OUT)/final/creek_lvs.v: LOGS = $(ECO_OUT)/logs

$(ECO_OUT)/patch/creek.odb: $(ECO_OUT)/patch/inputs.sha
	$(base_final_check)
	$(call run,eco_patch,env STAGE_DIR=$(ECO_OUT)/patch INPUT=$(ECO_BASE) $(OPENROAD) eco/patch.tcl)

$(ECO_OUT)/route/creek.odb: $(ECO_OUT)/route/inputs.sha
	$(call run,eco_route,env STAGE_DIR=$(ECO_OUT)/route INPUT=$(ECO_OUT)/patch/creek.odb NETS=$(ECO_OUT)/patch/nets.txt \
	  CHANGES=$(ECO_OUT)/patch/changes.txt $(OPENROAD) eco/route.tcl)

$(ECO_OUT)/final/creek.gds $(ECO_OUT)/final/creek.odb $(ECO_OUT)/final/creek.v $(ECO_OUT)/final/creek_lvs.v &: $(ECO_OUT)/final/inputs.sha
	$(call run,eco_final,env STAGE_DIR=$(ECO_OUT)/final INPUT=$(ECO_OUT)/route/creek.odb CHANGES=$(ECO_OUT)/route/changes.txt \
	  $(OPENROAD) flow/final.tcl)

# SIGN-OFF OF RELEASE 1.2.1
# The sign-off run itself is make CONFIG=eco signoff_run (flow/views.mk), which make signoff calls
# after this target. The configuration names the patched copy, its synthesis and the ECO's final
# files under build/.
.PHONY: eco_signoff
eco_signoff: eco_synth
	@$(MAKE) --no-print-directory CONFIG=eco final
	@$(MAKE) --no-print-directory CONFIG=eco signoff_run
