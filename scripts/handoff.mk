# Hand-off views and their read-back

HANDOFF_FROM    ?= $(FINAL_DIR)
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_CORNERS ?= $(VIEW_CORNERS)
HANDOFF_STA     ?= sta
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= python3

# Ports read back from each Liberty view, with their clocks
HANDOFF_PORTS ?= core_clk:stamp_valid core_clk:stamp_data[0] core_clk:stamp_data[159] core_clk:stamp_ready \
                 link_clk:link_cfg_valid link_clk:link_cfg_data[15] link_clk:link_out_valid link_clk:link_out_data[31]

# The block is timed by the layout tool, which writes the views, and each
# view by the open timer, as the chip reads it. An output's view table is
# looked up at its total load, where the block sees the RC of the port net,
# so the two differ by up to 2 ps there.
HANDOFF_TOLERANCE ?= 0.002

# Grade role and kit corners of each view
HANDOFF_ROLE_slow   = slow
HANDOFF_ROLE_typ    = typical
HANDOFF_ROLE_fast   = fast
HANDOFF_CORNER_slow = slow_1p08V_125C aged
HANDOFF_CORNER_typ  = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C (SRAM m55C)
HANDOFF_RC_slow     = max RC (capacitance x 1.12)
HANDOFF_RC_typ      = nominal RC
HANDOFF_RC_fast     = min RC (capacitance x 0.88)

HANDOFF_CONSTRAINTS = func.sdc shift.sdc grade/long_life.tcl grade/grade.tcl grade/grade.mk

# Self-contained SDC of each mode and corner, written and timed by the timer
# that sign-off reads the constraints with
HANDOFF_MODES         ?= func shift
HANDOFF_SDC_TIMER     ?= $(OPENROAD) -threads $(HANDOFF_THREADS)
HANDOFF_SDC_TOLERANCE ?= 0.001
HANDOFF_SDC_PORTS     ?= stamp_valid stamp_data[159] stamp_ready link_cfg_valid link_out_valid link_out_data[31]
HANDOFF_SDC_NAMES      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_CONSTRAINTS)) \
  $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$(name).sdc) \
  $(HANDOFF_DIR)/reports/trunks.txt $(HANDOFF_DIR)/pins.csv
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks/lef_pins.txt $(HANDOFF_DIR)/checks/equiv.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/liberty_$(corner).txt) \
  $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/checks/sdc_$(name).txt)

# A final folder other than this build's own is taken as it is
HANDOFF_NEEDS_FINAL = $(if $(filter $(abspath $(FINAL_DIR)),$(abspath $(HANDOFF_FROM))),final)

.PHONY: handoff

handoff: $(HANDOFF_NEEDS_FINAL) $(HANDOFF_DIR)/manifest.csv
	@echo "handoff: PASS $(words $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)) files in $(HANDOFF_DIR), listed in manifest.csv"

# Files of the final stage that it writes beside others
$(HANDOFF_FROM)/$(DESIGN_NAME).v: $(HANDOFF_FROM)/$(DESIGN_NAME).odb
	test -s $@

$(HANDOFF_FROM)/views/$(DESIGN_NAME).lef: $(HANDOFF_FROM)/views/$(DESIGN_NAME)_slow.lib
	test -s $@

# Copy the views
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_FROM)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_FROM)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_FROM)/views/$(DESIGN_NAME).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lib/%.lib: $(HANDOFF_FROM)/views/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/%.spef: $(HANDOFF_FROM)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Trunk report of the routed layout
$(HANDOFF_DIR)/reports/trunks.txt: $(HANDOFF_FROM)/$(DESIGN_NAME).def scripts/trunk_report.py
	$(MAKE) --no-print-directory trunk-report CHECK_ROUTED_DEF=$< TRUNK_REPORT=$@

# Every signal pin with its edge, layer and place
$(HANDOFF_DIR)/pins.csv: $(HANDOFF_FROM)/$(DESIGN_NAME).def scripts/handoff_pins.py scripts/handoff_lef.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff_pins.py --def $< --csv $@

# Read the LEF's pins and obstructions back against the routed DEF
$(HANDOFF_DIR)/checks/lef_pins.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_FROM)/$(DESIGN_NAME).def scripts/handoff_lef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff_lef.py --lef $< --def $(HANDOFF_FROM)/$(DESIGN_NAME).def \
	  --tech-lef $(TECH_LEF) --report $(HANDOFF_WORK)/lef_pins.txt
	cp $(HANDOFF_WORK)/lef_pins.txt $@

# Prove the handed-off netlist equal to the RTL
# The netlist is named old to the inner make, which would otherwise check
# the whole flow behind it again.
$(HANDOFF_DIR)/checks/equiv.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).v $(RTL_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: equivalence of $< against the RTL, log in $(HANDOFF_WORK)/equiv.log"
	$(MAKE) --no-print-directory -o $< equiv NETLIST=$< EQUIV_DIR=$(HANDOFF_WORK)/equiv > $(HANDOFF_WORK)/equiv.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/equiv.log; exit 1; }
	test -f $(HANDOFF_WORK)/equiv/pass
	{ echo "Netlist $< against the RTL (make equiv)"; echo; \
	  echo "netlist sha256 $$(sha256sum < $< | cut -d' ' -f1)"; \
	  echo "RTL: $(RTL_FILES)"; \
	  echo "QUEUE_DEPTH $(QUEUE_DEPTH), scan_en held at 0, scan outputs left out"; \
	  echo "result: equivalent"; echo; \
	  echo "Last lines of $(HANDOFF_WORK)/equiv.log:"; tail -n 3 $(HANDOFF_WORK)/equiv.log; } > $@

# Read each Liberty view back against the block at its corner, one corner a session
$(HANDOFF_DIR)/checks/liberty_%.txt: $(HANDOFF_DIR)/lib/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_%.spef \
    $(HANDOFF_DIR)/$(DESIGN_NAME).v constraints/grade/long_life.tcl scripts/handoff_liberty.py scripts/handoff_liberty.tcl
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/handoff_liberty.py --corner $* --role $(HANDOFF_ROLE_$*) --view $< \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --spef $(word 2,$^) --libs "$(VIEW_LIBS_$*)" \
	  --grade constraints/grade/long_life.tcl $(foreach port,$(HANDOFF_PORTS),--port '$(port)') \
	  --lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" --block-timer "$(call pnr_timer,$(HANDOFF_THREADS))" \
	  --view-timer $(HANDOFF_STA) --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_WORK)/liberty_$*
	cp $(HANDOFF_WORK)/liberty_$*/liberty_$*.txt $@

# Write each mode's SDC as evaluated on the routed netlist at each corner,
# then time the block with it and with the mode's own SDC, one session each
handoff_sdc_arguments = --mode $(1) --corner $(2) --kit-corner $(firstword $(HANDOFF_CORNER_$(2))) \
  --role $(HANDOFF_ROLE_$(2)) --sdc constraints/$(1).sdc --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  --spef $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_$(2).spef --libs "$(VIEW_LIBS_$(2))" \
  --lefs "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" --top $(DESIGN_NAME) --timer "$(HANDOFF_SDC_TIMER)" \
  --work $(HANDOFF_WORK)/sdc_$(1)_$(2)

define handoff_sdc_rules
$$(HANDOFF_DIR)/sdc/$$(DESIGN_NAME)_$(1)_%.sdc: $$(HANDOFF_DIR)/$$(DESIGN_NAME).v $$(HANDOFF_DIR)/spef/$$(DESIGN_NAME)_%.spef \
    constraints/$(1).sdc constraints/grade/long_life.tcl scripts/handoff_sdc.py scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(HANDOFF_PYTHON) scripts/handoff_sdc.py write $$(call handoff_sdc_arguments,$(1),$$*) --output $$@

$$(HANDOFF_DIR)/checks/sdc_$(1)_%.txt: $$(HANDOFF_DIR)/sdc/$$(DESIGN_NAME)_$(1)_%.sdc
	@mkdir -p $$(@D)
	$$(HANDOFF_PYTHON) scripts/handoff_sdc.py check $$(call handoff_sdc_arguments,$(1),$$*) --written $$< \
	  $$(foreach port,$$(HANDOFF_SDC_PORTS),--port '$$(port)') --tolerance $$(HANDOFF_SDC_TOLERANCE) \
	  --report $$(HANDOFF_WORK)/sdc_$(1)_$$*/check.txt
	cp $$(HANDOFF_WORK)/sdc_$(1)_$$*/check.txt $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(mode))))

# List every file with its checksum, corner or mode, and the step that wrote it
handoff_entry = --entry '$(strip $(1))|$(strip $(2))|$(strip $(3))'

HANDOFF_MANIFEST = \
  $(call handoff_entry,$(DESIGN_NAME).gds,all corners,make gds: scripts/merge_gds.py) \
  $(call handoff_entry,$(DESIGN_NAME).lef,all corners,make views: flow/views.tcl in the slow session) \
  $(call handoff_entry,$(DESIGN_NAME).v,func and shift,make final: flow/final.tcl) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_entry,lib/$(DESIGN_NAME)_$(corner).lib,$(HANDOFF_CORNER_$(corner)),make views: flow/views.tcl) \
    $(call handoff_entry,spef/$(DESIGN_NAME)_$(corner).spef,$(HANDOFF_RC_$(corner)),make final: flow/final.tcl with the capacitance scaled in flow/flow.mk) \
    $(call handoff_entry,checks/liberty_$(corner).txt,$(HANDOFF_CORNER_$(corner)),make handoff: scripts/handoff_liberty.py)) \
  $(call handoff_entry,constraints/func.sdc,func,copied from constraints/func.sdc) \
  $(call handoff_entry,constraints/shift.sdc,shift,copied from constraints/shift.sdc) \
  $(foreach file,$(filter grade/%,$(HANDOFF_CONSTRAINTS)), \
    $(call handoff_entry,constraints/$(file),func and shift,copied from constraints/$(file))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_entry,sdc/$(DESIGN_NAME)_$(mode)_$(corner).sdc,$(mode) at $(HANDOFF_CORNER_$(corner)),make handoff: scripts/handoff_sdc.py from constraints/$(mode).sdc) \
    $(call handoff_entry,checks/sdc_$(mode)_$(corner).txt,$(mode) at $(HANDOFF_CORNER_$(corner)),make handoff: scripts/handoff_sdc.py))) \
  $(call handoff_entry,reports/trunks.txt,all corners,make trunk-report: scripts/trunk_report.py) \
  $(call handoff_entry,pins.csv,all corners,make handoff: scripts/handoff_pins.py) \
  $(call handoff_entry,checks/lef_pins.txt,all corners,make handoff: scripts/handoff_lef.py) \
  $(call handoff_entry,checks/equiv.txt,func,make equiv)

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_MANIFEST)
