# Included by the main Makefile. Release 1.1 is a functional ECO on the base flow's final database:
# the RTL, model and bench changes are patches applied to a copy under the build folder.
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
	@$(MAKE) --no-print-directory DESIGN_JSON=eco/design.json OUT=$(BUILD)/creek_eco $(BUILD)/creek_eco/synth/creek.v

# ECO ON THE BASE DATABASE
# The base flow's final database is a plain file here, with no rule, so that no base stage is rebuilt
# from these targets: a missing database stops make instead.
.PHONY: eco_patch eco_route eco_final eco_signoff
ECO_OUT := $(BUILD)/creek_eco
ECO_BASE := $(OUT)/final/creek.odb
ECO_STAGES := patch route final

eco_patch: $(ECO_OUT)/patch/creek.odb
eco_route: $(ECO_OUT)/route/creek.odb
eco_final: $(ECO_OUT)/final/creek.gds

# INPUT STAMPS
# The base stamp rule serves build/creek alone, so the ECO's stages have an explicit rule of the
# same form.
INPUTS_eco_patch = $(ECO_BASE) eco/patch.tcl flow/settings.tcl
INPUTS_eco_route = $(ECO_OUT)/patch/creek.odb eco/route.tcl flow/reroute.tcl flow/extract.tcl flow/parasitics.tcl flow/eco_check.tcl \
  flow/settings.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_eco_final = $(ECO_OUT)/route/creek.odb flow/final.tcl flow/settings.tcl

$(foreach stage,$(ECO_STAGES),$(ECO_OUT)/$(stage)/inputs.sha): $(ECO_OUT)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PARAMS_eco_$*)'; sha256sum $(INPUTS_eco_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco_$*: inputs changed"; fi

$(ECO_OUT)/patch/inputs.sha: $(ECO_BASE)
$(ECO_OUT)/route/inputs.sha: $(ECO_OUT)/patch/creek.odb
$(ECO_OUT)/final/inputs.sha: $(ECO_OUT)/route/creek.odb

# STAGES
# The ECO logs its stages and their times under its own folder.
$(ECO_OUT)/patch/creek.odb $(ECO_OUT)/route/creek.odb $(ECO_OUT)/final/creek.gds: LOGS = $(ECO_OUT)/logs

$(ECO_OUT)/patch/creek.odb: $(ECO_OUT)/patch/inputs.sha
	$(call run,eco_patch,env STAGE_DIR=$(ECO_OUT)/patch INPUT=$(ECO_BASE) $(OPENROAD) eco/patch.tcl)

$(ECO_OUT)/route/creek.odb: $(ECO_OUT)/route/inputs.sha
	$(call run,eco_route,env STAGE_DIR=$(ECO_OUT)/route INPUT=$(ECO_OUT)/patch/creek.odb NETS=$(ECO_OUT)/patch/nets.txt \
	  $(OPENROAD) eco/route.tcl)

$(ECO_OUT)/final/creek.gds: $(ECO_OUT)/final/inputs.sha
	$(call run,eco_final,env STAGE_DIR=$(ECO_OUT)/final INPUT=$(ECO_OUT)/route/creek.odb $(OPENROAD) flow/final.tcl)

# SIGN-OFF OF RELEASE 1.1
# The configuration names the patched copy, its synthesis and the ECO's final files under build/.
eco_signoff: $(ECO_OUT)/final/creek.gds eco_synth
	signoff run signoff/creek_eco.toml --record --out $(BUILD)/signoff_eco
