# BACKEND STAGES
# Included by the main Makefile after its stage rules, whose stamp rule and run macro these reuse.
.PHONY: cts global_route detail_route antenna eco eco_second eco_electrical antenna_fix final clock_cts clock_route
cts: $(OUT)/cts/creek.odb
global_route: $(OUT)/global_route/creek.odb
detail_route: $(OUT)/detail_route/creek.odb
antenna: $(OUT)/antenna/creek.odb
eco: $(OUT)/eco/creek.odb
eco_second: $(OUT)/eco_second/creek.odb
eco_electrical: $(OUT)/eco_electrical/creek.odb
antenna_fix: $(OUT)/antenna_fix/creek.odb
final: $(OUT)/final/creek.gds
clock_cts: $(OUT)/clock_cts/clock_slow.txt $(OUT)/clock_cts/clock_fast.txt
clock_route: $(OUT)/clock_route/clock_slow.txt $(OUT)/clock_route/clock_fast.txt

# INPUT STAMPS
# The stages belong to the base configuration; release 1.1's final database comes from eco/eco.mk.
ifeq ($(CONFIG),base)
ROUTE_ITERATIONS ?=
INPUTS_cts = $(OUT)/place/creek.odb flow/cts.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc
INPUTS_global_route = $(OUT)/cts/creek.odb flow/global_route.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc scripts/macro_pins.tcl
INPUTS_detail_route = $(OUT)/global_route/creek.odb flow/detail_route.tcl flow/parasitics.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc
PARAMS_detail_route = ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
INPUTS_antenna = $(OUT)/detail_route/creek.odb flow/antenna.tcl flow/parasitics.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc flow/reroute.tcl flow/antenna_round.tcl flow/mend_round.tcl
INPUTS_eco = $(OUT)/antenna/creek.odb flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc flow/eco_check.tcl constraints/shift.sdc flow/reroute.tcl flow/antenna_round.tcl flow/mend_round.tcl
# A second ECO round takes the setup that the first round's new routes cost (run 017: -0.098 ns).
INPUTS_eco_second = $(OUT)/eco/creek.odb flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc flow/eco_check.tcl constraints/shift.sdc flow/reroute.tcl flow/antenna_round.tcl flow/mend_round.tcl
# The last round repairs the scan_en tree and buffers long SRAM read-data nets (run 018).
INPUTS_eco_electrical = $(OUT)/eco_second/creek.odb flow/eco_electrical.tcl flow/extract.tcl flow/parasitics.tcl flow/spare_check.tcl flow/settings.tcl constraints/func.sdc flow/eco_check.tcl constraints/shift.sdc flow/reroute.tcl flow/antenna_round.tcl flow/mend_round.tcl
# A gate that the diode rounds leave over the antenna ratio takes a larger cell (run 034).
INPUTS_antenna_fix = $(OUT)/eco_electrical/creek.odb flow/antenna_fix.tcl flow/reroute.tcl flow/spare_check.tcl flow/settings.tcl
INPUTS_final = $(OUT)/antenna_fix/creek.odb flow/final.tcl flow/spare_check.tcl flow/settings.tcl
endif
INPUTS_clock_cts = $(OUT)/cts/creek.odb scripts/clock_report.tcl flow/settings.tcl constraints/func.sdc
INPUTS_clock_route = $(OUT)/final/creek.odb scripts/clock_report.tcl flow/parasitics.tcl flow/settings.tcl constraints/func.sdc

ifeq ($(CONFIG),base)
$(OUT)/cts/inputs.sha: $(OUT)/place/creek.odb
$(OUT)/global_route/inputs.sha: $(OUT)/cts/creek.odb
$(OUT)/detail_route/inputs.sha: $(OUT)/global_route/creek.odb
$(OUT)/antenna/inputs.sha: $(OUT)/detail_route/creek.odb
$(OUT)/eco/inputs.sha: $(OUT)/antenna/creek.odb
$(OUT)/eco_second/inputs.sha: $(OUT)/eco/creek.odb
$(OUT)/eco_electrical/inputs.sha: $(OUT)/eco_second/creek.odb
$(OUT)/antenna_fix/inputs.sha: $(OUT)/eco_electrical/creek.odb
$(OUT)/final/inputs.sha: $(OUT)/antenna_fix/creek.odb
endif
$(OUT)/clock_cts/inputs.sha: $(OUT)/cts/creek.odb
$(OUT)/clock_route/inputs.sha: $(OUT)/final/creek.odb

# STAGES
ifeq ($(CONFIG),base)
$(OUT)/cts/creek.odb: $(OUT)/cts/inputs.sha
	$(call run,cts,env STAGE_DIR=$(OUT)/cts INPUT=$(OUT)/place/creek.odb $(OPENROAD) flow/cts.tcl)

$(OUT)/global_route/creek.odb: $(OUT)/global_route/inputs.sha
	$(call run,global_route,env STAGE_DIR=$(OUT)/global_route INPUT=$(OUT)/cts/creek.odb $(OPENROAD) flow/global_route.tcl)

$(OUT)/detail_route/creek.odb: $(OUT)/detail_route/inputs.sha
	$(call run,detail_route,env STAGE_DIR=$(OUT)/detail_route ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) INPUT=$(OUT)/global_route/creek.odb $(OPENROAD) flow/detail_route.tcl)

$(OUT)/antenna/creek.odb: $(OUT)/antenna/inputs.sha
	$(call run,antenna,env STAGE_DIR=$(OUT)/antenna INPUT=$(OUT)/detail_route/creek.odb $(OPENROAD) flow/antenna.tcl)

$(OUT)/eco/creek.odb: $(OUT)/eco/inputs.sha
	$(call run,eco,env STAGE_DIR=$(OUT)/eco INPUT=$(OUT)/antenna/creek.odb $(OPENROAD) flow/eco.tcl)

$(OUT)/eco_second/creek.odb: $(OUT)/eco_second/inputs.sha
	$(call run,eco_second,env STAGE_DIR=$(OUT)/eco_second INPUT=$(OUT)/eco/creek.odb $(OPENROAD) flow/eco.tcl)

$(OUT)/eco_electrical/creek.odb: $(OUT)/eco_electrical/inputs.sha
	$(call run,eco_electrical,env STAGE_DIR=$(OUT)/eco_electrical INPUT=$(OUT)/eco_second/creek.odb $(OPENROAD) flow/eco_electrical.tcl)

$(OUT)/antenna_fix/creek.odb: $(OUT)/antenna_fix/inputs.sha
	$(call run,antenna_fix,env STAGE_DIR=$(OUT)/antenna_fix INPUT=$(OUT)/eco_electrical/creek.odb $(OPENROAD) flow/antenna_fix.tcl)

# The final stage writes the database and both netlists with the GDS.
$(OUT)/final/creek.gds $(OUT)/final/creek.odb $(OUT)/final/creek.v $(OUT)/final/creek_lvs.v &: $(OUT)/final/inputs.sha
	$(call run,final,env STAGE_DIR=$(OUT)/final INPUT=$(OUT)/antenna_fix/creek.odb $(OPENROAD) flow/final.tcl)
endif

# CLOCK TREE REPORTS
# After the tree with estimated wires, and on the routed tree with extracted parasitics.
$(OUT)/clock_cts/clock_%.txt: $(OUT)/clock_cts/inputs.sha
	$(call run,clock_cts_$*,env STAGE_DIR=$(OUT)/clock_cts CORNER=$* INPUT=$(OUT)/cts/creek.odb $(OPENROAD) scripts/clock_report.tcl)

$(OUT)/clock_route/clock_%.txt: $(OUT)/clock_route/inputs.sha
	$(call run,clock_route_$*,env STAGE_DIR=$(OUT)/clock_route CORNER=$* EXTRACT=1 \
	  INPUT=$(OUT)/final/creek.odb $(OPENROAD) scripts/clock_report.tcl)
