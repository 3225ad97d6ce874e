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
