# Memory test release 1.1: a functional ECO on the routed database of release 1.0

ECO_NAME      := mem_test
ECO_BUILD     ?= build/$(TOP)-$(ECO_NAME)
ECO_SOURCE    := $(ECO_BUILD)/source
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_SIGNOFF   ?= signoff/$(TOP)-$(ECO_NAME).toml
ECO_RTL_FILES := $(patsubst rtl/flim_engine.sv,rtl/mem_test.sv rtl/flim_engine.sv,$(RTL_FILES))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(ECO_RTL_FILES))
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
ECO_BASE_ODB  := $(FINAL_ODB)
ECO_BASE_DEF  := $(FINAL_DEF)
ECO_BASE_V    := $(FINAL_DIR)/$(DESIGN_NAME).v
ECO_NETLIST   := $(ECO_BUILD)/synth/$(TOP).v
ECO_EDITS     := $(ECO_BUILD)/cones/edits.tcl
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_VIEWS_DIR := $(ECO_FINAL_DIR)/views
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# Leaf buffer of the new free flops, the size that release 1.0's tree hangs
# beside its clock gates
export ECO_LEAF_BUFFER ?= sg13g2_buf_4

# Target density when the new cells are spread among the locked ones
export ECO_PLACE_DENSITY ?= 0.7

ECO_SETTINGS  := $(ROUTE_SETTINGS) $(RCX_RULES) $(ECO_HOLD_MARGIN) $(ECO_LEAF_BUFFER) $(ECO_PLACE_DENSITY)

# Sub-makes of the ECO see none of its stages, so they rebuild nothing of it
ifndef ECO_SUBMAKE

.PHONY: eco-source eco-synth eco-cones eco-copy eco-place eco-route eco-final eco-layout eco-signoff \
        ci-eco-bench eco-checks eco-frozen eco-path-groups eco-handoff eco-lef-pins-selftest eco-cones-selftest

# Patched copies of the frozen RTL and testbench
$(ECO_SOURCE)/inputs.sha: FORCE
	$(call input_hash,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) $(DESIGN_JSON) eco/design.py eco/bench_cases.txt,)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch; fi
	python3 eco/design.py --design $(DESIGN_JSON) --source $(ECO_SOURCE) --cases eco/bench_cases.txt --output $(ECO_DESIGN)
	touch $@

eco-source: $(ECO_SOURCE)/patched

# Synthesis of the patched RTL, with release 1.0's script and settings
eco-synth: eco-source
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD)/unused RTL_FILES="$(ECO_RTL_FILES)"

# Cones of the new netlist that differ from release 1.0's routed netlist
$(ECO_BUILD)/cones/inputs.sha: FORCE | eco-synth $(ECO_BASE_ODB)
	$(call input_hash,$(ECO_NETLIST) $(ECO_BASE_V) $(ECO_BASE_DEF) eco/cones.py $(CONE_PROOF_SCRIPTS) $(CELL_LIB_SLOW),$(CONE_PROOF_SETTINGS))

$(ECO_EDITS): $(ECO_BUILD)/cones/inputs.sha
	@python3 eco/cones.py --old $(ECO_BASE_V) --old-def $(ECO_BASE_DEF) --new $(ECO_NETLIST) \
	  --liberty $(CELL_LIB_SLOW) --tcl $@ --report $(ECO_BUILD)/cones/report.txt \
	  --prover '$(CONE_PROOF_CMD)' --scratch $(ECO_BUILD)/cones/proof

eco-cones: $(ECO_EDITS)

# The cone proof must name exactly the first and last check once their
# routed nets are swapped
ECO_CONE_PROOF := $(ECO_BUILD)/cones/proof
ECO_CONE_TEST  := $(ECO_BUILD)/selftest/cones

eco-cones-selftest: $(ECO_EDITS)
	@mkdir -p $(ECO_CONE_TEST)
	@outputs=$$(grep -c '^  assign check' $(ECO_CONE_PROOF)/implementation.v); last=check$$((outputs - 1)); \
	  first_net=$$(sed -n 's/^  assign check0 = \(.*\);$$/\1/p' $(ECO_CONE_PROOF)/implementation.v); \
	  last_net=$$(sed -n "s/^  assign $$last = \(.*\);$$/\1/p" $(ECO_CONE_PROOF)/implementation.v); \
	  sed -e "s/^  assign check0 = .*;$$/  assign check0 = $$last_net;/" -e "s/^  assign $$last = .*;$$/  assign $$last = $$first_net;/" \
	    $(ECO_CONE_PROOF)/implementation.v > $(ECO_CONE_TEST)/swapped.v; \
	  status=0; \
	  $(CONE_PROOF_CMD) --reference $(ECO_CONE_PROOF)/reference.v --implementation $(ECO_CONE_TEST)/swapped.v \
	    --top cones --outputs $$outputs --liberty $(CELL_LIB_SLOW) --result $(ECO_CONE_TEST)/differ.txt \
	    --out $(ECO_CONE_TEST)/run || status=$$?; \
	  named=$$(sort $(ECO_CONE_TEST)/differ.txt 2>/dev/null | tr '\n' ' '); \
	  if [ $$status -ne 1 ] || [ "$$named" != "check0 $$last " ]; then \
	    echo "selftest: FAIL the cone proof gave exit $$status and named: $$named"; exit 1; fi; \
	  echo "selftest: PASS the cone proof named check0 and $$last, whose routed nets were swapped"

# Layout stages on the routed database, each saving its own
define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha: FORCE | $(2) $(3)
	$$(call input_hash,$(2) $(3) eco/$(1).tcl flow/common.tcl flow/hooks.tcl flow/scan.tcl $(PNR_HOOKS) $(SDC_INPUTS),$(ECO_SETTINGS))

$(ECO_BUILD)/$(1)/$(DESIGN_NAME).odb: $(ECO_BUILD)/$(1)/inputs.sha
	$$(call run_eco_stage,$(1),$(ECO_BUILD)/$(1),$(4))
endef

define run_eco_stage
	@echo "$(1): log in $(2)/$(1).log"
	@start=$$(date +%s); \
	  STAGE_DIR=$(2) $(3) $(call pnr_script,eco/$(1).tcl) > $(2)/$(1).log 2>&1 \
	  || { tail -40 $(2)/$(1).log; exit 1; }; \
	  echo "$(1): wall $$(( $$(date +%s) - start )) s" >> $(2)/$(1).log
	@grep -h '^[a-z_]*: ' $(2)/$(1).log | grep -v '^[a-z_]*: log in' || true
endef

$(eval $(call eco_stage,copy,$(ECO_BASE_ODB),$(ECO_EDITS),BASE_ODB=$(ECO_BASE_ODB) ECO_EDITS=$(ECO_EDITS)))
$(eval $(call eco_stage,place,$(ECO_BUILD)/copy/$(DESIGN_NAME).odb,,COPY_ODB=$(ECO_BUILD)/copy/$(DESIGN_NAME).odb BASE_ODB=$(ECO_BASE_ODB)))
$(eval $(call eco_stage,route,$(ECO_BUILD)/place/$(DESIGN_NAME).odb,,PLACED_ODB=$(ECO_BUILD)/place/$(DESIGN_NAME).odb))

eco-copy: $(ECO_BUILD)/copy/$(DESIGN_NAME).odb
eco-place: $(ECO_BUILD)/place/$(DESIGN_NAME).odb
eco-route: $(ECO_BUILD)/route/$(DESIGN_NAME).odb

# Fill, netlist, parasitics and views with release 1.0's final stage
$(ECO_FINAL_DIR)/inputs.sha: FORCE | $(ECO_BUILD)/route/$(DESIGN_NAME).odb
	$(call input_hash,$(ECO_BUILD)/route/$(DESIGN_NAME).odb $(SDC_INPUTS) flow/final.tcl flow/common.tcl flow/hooks.tcl $(PNR_HOOKS),$(FINAL_SETTINGS))

$(ECO_FINAL_ODB): $(ECO_FINAL_DIR)/inputs.sha
	$(call run_stage,final,$(ECO_FINAL_DIR),ECO_ODB=$(ECO_BUILD)/route/$(DESIGN_NAME).odb)

$(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/$(DESIGN_NAME).spef: $(ECO_FINAL_ODB)
	test -s $@

$(ECO_FINAL_DIR)/$(DESIGN_NAME)_%.spef: $(ECO_FINAL_DIR)/$(DESIGN_NAME).spef
	sed '1,/^\*C_UNIT /s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAP_SCALE_$*) PF/' $< > $@.partial
	grep -q '^\*C_UNIT $(SPEF_CAP_SCALE_$*) PF$$' $@.partial
	mv -f $@.partial $@

$(ECO_VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_FINAL_ODB) $(ECO_FINAL_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl
	mkdir -p $(@D)
	@STAGE_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" FINAL_ODB=$(ECO_FINAL_ODB) \
	  FINAL_SPEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME)_$*.spef $(if $(filter slow,$*),VIEW_LEF=$(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef) \
	  $(call pnr_script,flow/views.tcl) > $(ECO_VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -40 $(ECO_VIEWS_DIR)/views_$*.log; exit 1; }
	test -s $@

$(ECO_FINAL_DIR)/kit/sg13g2.lyt: $(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(KIT_PLATFORM)/sg13g2.lyp
	mkdir -p $(@D)
	cp $(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(KIT_PLATFORM)/sg13g2.lyp $(@D)/

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/kit/sg13g2.lyt scripts/merge_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(ECO_FINAL_DEF) --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --tech $(ECO_FINAL_DIR)/kit/sg13g2.lyt --map $(ECO_FINAL_DIR)/kit/sg13g2.map --output $@.partial \
	  > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	mv -f $@.partial $@

$(ECO_FINAL_DIR)/layout.png: $(ECO_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1
	test -s $@

eco-final: $(ECO_FINAL_ODB) $(ECO_FINAL_GDS) $(ECO_VIEW_LIBS) $(ECO_FINAL_DIR)/layout.png
eco-layout: eco-final

# Frozen table of the ECO's sign-off from both layouts
ECO_FROZEN := signoff/$(TOP)-$(ECO_NAME).frozen.toml

$(ECO_FROZEN): $(ECO_FINAL_DEF) $(ECO_BASE_DEF) eco/frozen.py
	python3 eco/frozen.py --start $(ECO_BASE_DEF) --base-def $(ECO_BASE_DEF) --eco-def $(ECO_FINAL_DEF) --output $@

eco-frozen: $(ECO_FROZEN)

# Project checks and path groups on the ECO layout, with the patched RTL and models
ECO_CHECK_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 DESIGN_JSON=$(ECO_DESIGN) CHECK_LAYOUT=$(ECO_BUILD) \
  CHECKS_DIR=$(ECO_BUILD)/checks RTL_SOURCES="$(ECO_RTL_FILES)" \
  SIM_MODELS="$(ECO_SOURCE)/tb/models/$(SRAM_CELL).sv $(ECO_SOURCE)/tb/models/sg13g2_slgcp_1.sv" \
  CHECK_SRAM_MODEL=$(ECO_SOURCE)/tb/models/$(SRAM_CELL).sv

eco-checks: eco-final
	$(ECO_CHECK_MAKE) -k checks

eco-path-groups: eco-final
	$(MAKE) --no-print-directory path-groups ECO_SUBMAKE=1 BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD)/unused

# Sign-off of release 1.1, then the project's checks on the same layout
eco-signoff: eco-final eco-frozen
	status=0; \
	signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-path-groups || status=1; \
	exit $$status

# The ECO's testbench runs, lock, coverage and mutants, as CI runs them
ci-eco-bench: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(dir $(CI_BUILD))eco_signoff

# Hand-off views of release 1.1, with the pins held to release 1.0's LEF
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_BASE_LEF    := $(VIEWS_DIR)/$(DESIGN_NAME).lef

eco-handoff: eco-final $(ECO_BASE_LEF)
	$(MAKE) --no-print-directory handoff ECO_SUBMAKE=1 DESIGN_JSON=$(ECO_DESIGN) BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD)/unused \
	  HANDOFF_FROM=$(ECO_FINAL_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_BUILD)/handoff_work
	python3 eco/lef_pins_equal.py --reference $(ECO_BASE_LEF) --view $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --macro $(DESIGN_NAME) --report $(ECO_HANDOFF_DIR)/checks/lef_pins_release_1_0.txt

# The pin comparison must fail on a LEF with one pin renamed
eco-lef-pins-selftest: $(ECO_BASE_LEF)
	@mkdir -p $(ECO_BUILD)/selftest
	sed -e '0,/^  PIN stamp_ready$$/s//  PIN stamp_ready_moved/' -e '0,/^  END stamp_ready$$/s//  END stamp_ready_moved/' \
	  $(ECO_BASE_LEF) > $(ECO_BUILD)/selftest/renamed_pin.lef
	@if python3 eco/lef_pins_equal.py --reference $(ECO_BASE_LEF) --view $(ECO_BUILD)/selftest/renamed_pin.lef \
	  --macro $(DESIGN_NAME) --report $(ECO_BUILD)/selftest/lef_pins.txt; then \
	  echo "selftest: FAIL lef_pins_equal passed a renamed pin"; exit 1; fi
	@echo "selftest: PASS lef_pins_equal failed on a renamed pin"

endif
