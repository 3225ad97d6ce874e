SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# SETTINGS
DESIGN_JSON ?= design.json
BUILD ?= build
THREADS ?= 8
CORDIC_ITERATIONS ?= 10
TIMING_DRIVEN ?= 1
ROUTABILITY_DRIVEN ?= 0
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
# The floorplan check expects spare clusters, and SPARES=0 checks a database built without them.
SPARES ?= 1
export FLOW_HOME PDK_ROOT THREADS CORDIC_ITERATIONS TIMING_DRIVEN ROUTABILITY_DRIVEN

# CONFIGURATION
# CONFIG = eco points the checks, views and sign-off targets at release 1.2.1: the patched copy's design
# description and the ECO's folder, whose final database eco/eco.mk makes from the base's. The base
# stages after synthesis have no rule there, so no target of that configuration rebuilds them.
CONFIG ?= base
BASE_OUT := $(BUILD)/creek
ifeq ($(CONFIG),eco)
DESIGN_JSON := eco/design.json
OUT := $(BUILD)/creek_eco
CHECK_DB := $(OUT)/final/creek.odb
CHECK_CHANGES := $(OUT)/route/changes.txt
else ifeq ($(CONFIG),base)
OUT := $(BUILD)/creek
CHECK_DB := $(OUT)/place/creek.odb
else
$(error CONFIG is base or eco, not $(CONFIG))
endif
# The ECO adds no flop and keeps the placement, so both configurations shift the base's chains.
CHAINS := $(BASE_OUT)/scan_stitch/chains.txt
LOGS := $(OUT)/logs
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INC := $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON))
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan scan pdn global_place spares scan_stitch repair place timing check check_final image scan_sim scan_sim_place antenna_gds power_ratio power_sources gap_report spare_table image_final ci clean FORCE
all: timing

synth: $(OUT)/synth/creek.v
floorplan: $(OUT)/floorplan/creek.odb
scan: $(OUT)/scan/creek.odb
pdn: $(OUT)/pdn/creek.odb
global_place: $(OUT)/global_place/creek.odb
spares: $(OUT)/spares/creek.odb
scan_stitch: $(OUT)/scan_stitch/creek.odb
repair: $(OUT)/repair/creek.odb
place: $(OUT)/place/creek.odb
timing: $(OUT)/report/timing_func.summary $(OUT)/report/timing_shift.summary
check: $(OUT)/check/floorplan_check.txt
check_final: $(OUT)/check_final/floorplan_check.txt
image: $(OUT)/report/place.png
image_final: $(OUT)/report/final.png

# INPUT STAMPS
# A stage reruns when the hash of its inputs changes. The stamp is rewritten only then, so new dates
# with the same content start nothing.
INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.tcl
PARAMS_synth = CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)
INPUTS_floorplan = $(OUT)/synth/creek.v flow/floorplan.tcl flow/settings.tcl constraints/func.sdc
INPUTS_scan = $(OUT)/floorplan/creek.odb flow/scan.tcl flow/settings.tcl constraints/func.sdc
INPUTS_pdn = $(OUT)/scan/creek.odb flow/pdn.tcl flow/settings.tcl
INPUTS_global_place = $(OUT)/pdn/creek.odb flow/global_place.tcl flow/settings.tcl constraints/func.sdc
PARAMS_global_place = TIMING_DRIVEN=$(TIMING_DRIVEN) ROUTABILITY_DRIVEN=$(ROUTABILITY_DRIVEN)
INPUTS_spares = $(OUT)/global_place/creek.odb flow/spares.tcl flow/spare_check.tcl flow/settings.tcl
INPUTS_scan_stitch = $(OUT)/spares/creek.odb flow/scan_stitch.tcl flow/spare_check.tcl flow/settings.tcl
INPUTS_repair = $(OUT)/scan_stitch/creek.odb flow/repair_design.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc
INPUTS_place = $(OUT)/repair/creek.odb flow/detail_place.tcl flow/spare_check.tcl flow/settings.tcl
INPUTS_report = $(OUT)/place/creek.odb flow/report_timing.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_check = $(CHECK_DB) $(CHECK_CHANGES) scripts/check_floorplan.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc
PARAMS_check = SPARES=$(SPARES)
INPUTS_check_final = $(OUT)/final/creek.odb scripts/check_floorplan.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc
PARAMS_check_final = SPARES=$(SPARES)

$(OUT)/floorplan/inputs.sha: $(OUT)/synth/creek.v
$(OUT)/scan/inputs.sha: $(OUT)/floorplan/creek.odb
$(OUT)/pdn/inputs.sha: $(OUT)/scan/creek.odb
$(OUT)/global_place/inputs.sha: $(OUT)/pdn/creek.odb
$(OUT)/spares/inputs.sha: $(OUT)/global_place/creek.odb
$(OUT)/scan_stitch/inputs.sha: $(OUT)/spares/creek.odb
$(OUT)/repair/inputs.sha: $(OUT)/scan_stitch/creek.odb
$(OUT)/place/inputs.sha: $(OUT)/repair/creek.odb
$(OUT)/report/inputs.sha: $(OUT)/place/creek.odb
$(OUT)/check/inputs.sha: $(CHECK_DB)
$(OUT)/check_final/inputs.sha: $(OUT)/final/creek.odb

$(OUT)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PARAMS_$*)'; sha256sum $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# STAGES
# run STAGE, COMMAND: logs the tool's output and the stage's run time.
# RUN_ID names one make signoff. A step that failed under it is not run again by a later target of
# the same run, which reports the failure instead: a failed antenna stage otherwise ran twice more,
# 45 minutes each, for the views and the scan simulation.
RUN_ID ?=
define run
	@mkdir -p $(LOGS)
	@if [ -n "$(RUN_ID)" ] && [ -f $(LOGS)/$(1).failed ] && [ "$$(cat $(LOGS)/$(1).failed)" = "$(RUN_ID)" ]; then \
	  echo "$(1): FAILED earlier in this run, not run again, log in $(LOGS)/$(1).log"; exit 1; \
	fi
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAILED"; echo "$(RUN_ID)" > $(LOGS)/$(1).failed; exit 1; \
	fi; \
	rm -f $(LOGS)/$(1).failed; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

$(OUT)/synth/creek.v: $(OUT)/synth/inputs.sha
	$(call run,synth,env STAGE_DIR=$(OUT)/synth RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" $(YOSYS) -c flow/synth.tcl)

ifeq ($(CONFIG),base)
$(OUT)/floorplan/creek.odb: $(OUT)/floorplan/inputs.sha
	$(call run,floorplan,env STAGE_DIR=$(OUT)/floorplan NETLIST=$(OUT)/synth/creek.v $(OPENROAD) flow/floorplan.tcl)

$(OUT)/scan/creek.odb: $(OUT)/scan/inputs.sha
	$(call run,scan,env STAGE_DIR=$(OUT)/scan INPUT=$(OUT)/floorplan/creek.odb $(OPENROAD) flow/scan.tcl)

$(OUT)/pdn/creek.odb: $(OUT)/pdn/inputs.sha
	$(call run,pdn,env STAGE_DIR=$(OUT)/pdn INPUT=$(OUT)/scan/creek.odb $(OPENROAD) flow/pdn.tcl)

$(OUT)/global_place/creek.odb: $(OUT)/global_place/inputs.sha
	$(call run,global_place,env STAGE_DIR=$(OUT)/global_place INPUT=$(OUT)/pdn/creek.odb $(OPENROAD) flow/global_place.tcl)

$(OUT)/spares/creek.odb: $(OUT)/spares/inputs.sha
	$(call run,spares,env STAGE_DIR=$(OUT)/spares INPUT=$(OUT)/global_place/creek.odb $(OPENROAD) flow/spares.tcl)

$(OUT)/scan_stitch/creek.odb: $(OUT)/scan_stitch/inputs.sha
	$(call run,scan_stitch,env STAGE_DIR=$(OUT)/scan_stitch INPUT=$(OUT)/spares/creek.odb $(OPENROAD) flow/scan_stitch.tcl)

$(OUT)/scan_stitch/chains.txt: $(OUT)/scan_stitch/creek.odb

$(OUT)/repair/creek.odb: $(OUT)/repair/inputs.sha
	$(call run,repair,env STAGE_DIR=$(OUT)/repair INPUT=$(OUT)/scan_stitch/creek.odb $(OPENROAD) flow/repair_design.tcl)

$(OUT)/place/creek.odb: $(OUT)/place/inputs.sha
	$(call run,place,env STAGE_DIR=$(OUT)/place INPUT=$(OUT)/repair/creek.odb $(OPENROAD) flow/detail_place.tcl)
endif

$(OUT)/report/timing_%.summary: $(OUT)/report/inputs.sha
	$(call run,timing_$*,env STAGE_DIR=$(OUT)/report MODE=$* INPUT=$(OUT)/place/creek.odb $(OPENROAD) flow/report_timing.tcl)

$(OUT)/check/floorplan_check.txt: $(OUT)/check/inputs.sha
	$(call run,check,env STAGE_DIR=$(OUT)/check INPUT=$(CHECK_DB) SPARES=$(SPARES) $(if $(CHECK_CHANGES),CHANGES=$(CHECK_CHANGES)) \
	  $(OPENROAD) scripts/check_floorplan.tcl)

# The base configuration checks its placed database, and at sign-off its final one as well.
$(OUT)/check_final/floorplan_check.txt: $(OUT)/check_final/inputs.sha
	$(call run,check_final,env STAGE_DIR=$(OUT)/check_final INPUT=$(OUT)/final/creek.odb SPARES=$(SPARES) \
	  $(OPENROAD) scripts/check_floorplan.tcl)

# BACKEND
# Clock tree, routing and the final views have their own rules, which reuse the stamps and run macro.
-include flow/backend.mk
-include flow/reset.mk
-include flow/views.mk
-include eco/eco.mk

# SCAN SHIFT
# Every chain is shifted on the placed netlist in CI and on the final netlist at sign-off. The
# script's self-test first breaks a chain list and a netlist and expects both to fail.
scan_sim: $(OUT)/final/creek.gds $(CHAINS)
	DESIGN_JSON=$(DESIGN_JSON) scripts/scan_shift.sh --self-test $(OUT)/final/creek.v $(CHAINS) $(OUT)/scan_sim

scan_sim_place: $(OUT)/place/creek.odb $(CHAINS)
	DESIGN_JSON=$(DESIGN_JSON) scripts/scan_shift.sh --self-test $(OUT)/place/creek.v $(CHAINS) $(OUT)/scan_sim_place

# POWER
# Cell power with servo gate low against back-to-back wedges, on the final netlist at three corners.
power_ratio: $(OUT)/final/creek.gds
	DESIGN_JSON=$(DESIGN_JSON) scripts/power_ratio.sh $(OUT)/final/creek.odb $(OUT)/final/creek.v --out $(OUT)/power

# ANTENNAS ON THE GDS
# The final GDS, SRAM contents included, against the Ant.b limit with a diode or driver counted only
# from the metal that joins it (scripts/antenna_gds.sh). Half an hour or more. It reads the GDS as it
# stands and builds nothing, since make signoff runs it beside the lanes that make their stages'
# stamps in the same folder (the script fails on a missing GDS).
antenna_gds:
	scripts/antenna_gds.sh $(OUT)/final/creek.gds creek $(OUT)/antenna_gds

# The feed points of the static drop, written into the sign-off configuration from the final grid.
power_sources: $(OUT)/final/creek.gds
	env INPUT=$(OUT)/final/creek.odb OUTPUT=signoff/creek.power.toml $(OPENROAD) scripts/power_sources.tcl

# NORTH GAP
# Cell density and global-route overflow in the gap between the table pairs and in the channels.
gap_report: $(OUT)/global_route/creek.odb
	env INPUT=$(OUT)/global_route/creek.odb CONGESTION=$(OUT)/global_route/congestion.rpt OUTPUT=$(OUT)/report/gap.txt \
	  $(OPENROAD) scripts/gap_report.tcl

# SPARE CLUSTERS
# The clusters of the final database by place and use, as a table for the integration notes.
spare_table: $(OUT)/final/creek.gds
	@mkdir -p $(OUT)/report
	env INPUT=$(OUT)/final/creek.odb $(if $(CHECK_CHANGES),CHANGES=$(CHECK_CHANGES)) OUTPUT=$(OUT)/report/spares.rst \
	  $(OPENROAD) scripts/spare_table.tcl

# PICTURE
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

$(OUT)/report/place.png: $(OUT)/place/creek.odb flow/image.tcl flow/image.py
	@mkdir -p $(@D)
	$(call run,image,env STAGE_DIR=$(OUT)/report INPUT=$(OUT)/place/creek.odb $(OPENROAD) flow/image.tcl)
	env LEFS="$(LAYOUT_LEFS)" DEF=$(OUT)/report/image.def SPARES=$(OUT)/report/spares.txt PNG=$@ klayout -zz -r flow/image.py

$(OUT)/report/final.png: $(OUT)/final/creek.gds flow/image.tcl flow/image.py
	@mkdir -p $(OUT)/report/final_image
	$(call run,image_final,env STAGE_DIR=$(OUT)/report/final_image INPUT=$(OUT)/final/creek.odb $(OPENROAD) flow/image.tcl)
	env LEFS="$(LAYOUT_LEFS)" DEF=$(OUT)/report/final_image/image.def SPARES=$(OUT)/report/final_image/spares.txt PNG=$@ \
	  klayout -zz -r flow/image.py

# CONTINUOUS INTEGRATION
# Every step runs, a failed one fails the whole run, and the last line counts them. The early sign-off
# asks make for the placed database first, so that it never judges a stale one.
CI_STEPS = \
  "signoff run signoff/creek.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci" \
  "$(PYTHON) -m unittest discover -s model -p 'test_*.py'" \
  "$(MAKE) --no-print-directory place timing" \
  "$(MAKE) --no-print-directory place && signoff run signoff/creek.toml --early $(OUT)/place/creek.odb --out $(BUILD)/signoff-early" \
  "$(MAKE) --no-print-directory check" \
  "$(MAKE) --no-print-directory reset_sim" \
  "$(MAKE) --no-print-directory scan_sim_place" \
  "$(MAKE) --no-print-directory model_arcs_test"

# The patched copy (the function of releases 1.1 and 1.2.1) is checked in a second lane beside the base steps, which share no
# build folder with it.
CI_ECO_STEPS = \
  "$(MAKE) --no-print-directory eco_src && signoff run signoff/creek_eco.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-ci-eco" \
  "$(MAKE) --no-print-directory eco_cases_check" \
  "$(MAKE) --no-print-directory eco_model_test" \
  "$(MAKE) --no-print-directory eco_bench_base_rtl"

ci:
	@mkdir -p $(BUILD)
	@lane() { \
	  name=$$1; shift; passed=0; failed=0; \
	  for step in "$$@"; do \
	    echo "== $$step"; begin=$$(date +%s); \
	    if bash -o pipefail -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== FAILED: $$step"; fi; \
	    echo "== $$(( $$(date +%s) - begin )) s"; \
	  done; \
	  echo "$$name: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0; \
	}; \
	lane base $(CI_STEPS) > $(BUILD)/ci_base.log 2>&1 & base=$$!; \
	lane eco $(CI_ECO_STEPS) > $(BUILD)/ci_eco.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	cat $(BUILD)/ci_base.log $(BUILD)/ci_eco.log; \
	tail -n 1 $(BUILD)/ci_base.log; tail -n 1 $(BUILD)/ci_eco.log; \
	exit $$status

clean:
	rm -rf $(OUT)
