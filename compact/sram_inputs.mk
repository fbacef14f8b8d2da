# Setup paths into release 1.4's SRAM inputs

SRAM_INPUTS_STAGE      ?= cts
SRAM_INPUTS_PARASITICS ?= placement
SRAM_INPUTS_BANKS      ?= 0 1 2 3 4 5 6 7
SRAM_INPUTS_THREADS    ?= 4
SRAM_INPUTS_DIR        ?= $(FLOW_BUILD)/reports/sram_inputs
SRAM_INPUTS_NETLIST    ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).v
SRAM_INPUTS_SPEF       ?= $(FLOW_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
# Sign-off times the cells with the flow platform's Liberty files, as the
# path-group report does, and not with the kit's
SRAM_INPUTS_LIBS       ?= $(PATH_GROUPS_SLOW_LIBS)

.PHONY: compact-sram-inputs compact-sram-inputs-signoff sram-inputs-area sram-inputs-grade \
  sram-inputs-stage sram-inputs-signoff

# On a saved stage: make compact-sram-inputs SRAM_INPUTS_STAGE=cts
# On the final netlist with sign-off's parasitics: make compact-sram-inputs-signoff
# Either times release 1.3 with COMPACT_BUILD=build/$(TOP)-125mhz-area.
compact-sram-inputs:
	@$(COMPACT_MAKE) sram-inputs-area SRAM_INPUTS_RUN=stage

compact-sram-inputs-signoff:
	@$(COMPACT_MAKE) sram-inputs-area SRAM_INPUTS_RUN=signoff

# Release 1.3's make, then the grade's, whose settings the timing takes
sram-inputs-area:
	@$(AREA_MAKE) sram-inputs-grade

sram-inputs-grade:
	@$(GRADE_MAKE) sram-inputs-$(SRAM_INPUTS_RUN)

# One timing session: report name, layout tool command
define sram_inputs_session
	@mkdir -p $(SRAM_INPUTS_DIR)
	@echo "sram_inputs: $(1), log in $(SRAM_INPUTS_DIR)/$(1).log"
	@STAGE_DIR=$(SRAM_INPUTS_DIR) STAGE_NAME=$(1) SRAM_INPUTS_BANKS="$(SRAM_INPUTS_BANKS)" FLOW_THREADS=$(SRAM_INPUTS_THREADS) \
	  $(2) > $(SRAM_INPUTS_DIR)/$(1).log 2>&1 || { tail -20 $(SRAM_INPUTS_DIR)/$(1).log; echo "sram_inputs: FAIL $(1)"; exit 1; }
	@grep -h '^$(1): sram_inputs' $(SRAM_INPUTS_DIR)/$(1).log
	@grep -q '^$(1): sram_inputs least allowance' $(SRAM_INPUTS_DIR)/$(1)_sram_inputs.rpt \
	  || { echo "sram_inputs: FAIL $(1) gave no least allowance"; exit 1; }
endef

sram-inputs-stage: export STAGE_ODB = $(FLOW_BUILD)/$(SRAM_INPUTS_STAGE)/$(DESIGN_NAME).odb
sram-inputs-stage: export STAGE_PARASITICS = $(SRAM_INPUTS_PARASITICS)
sram-inputs-stage:
	$(call sram_inputs_session,$(SRAM_INPUTS_STAGE)_$(SRAM_INPUTS_PARASITICS),$(call pnr_script,compact/stage_report.tcl))

sram-inputs-signoff: export STAGE_NETLIST = $(SRAM_INPUTS_NETLIST)
sram-inputs-signoff: export STAGE_SPEF = $(SRAM_INPUTS_SPEF)
sram-inputs-signoff: export STAGE_LIBS = $(SRAM_INPUTS_LIBS)
sram-inputs-signoff: export SIGNOFF_ROLE = slow
sram-inputs-signoff:
	$(call sram_inputs_session,signoff_slow,$(call pnr_session,$(SRAM_INPUTS_THREADS),compact/stage_report.tcl))
