# Endpoints that the hold repair on the global routes pads in two layouts
#
# The routing stage of each layout runs again from its clock tree database,
# with release 1.3's settings, and stops after the hold repair
# (scripts/hold_spread.tcl). scripts/hold_spread.py then sets the endpoints
# that one layout pads and the other does not side by side.

HOLD_SPREAD_A       ?= build/a19
HOLD_SPREAD_B       ?= build/$(TOP)-125mhz-area
HOLD_SPREAD_A_NAME  ?= a19
HOLD_SPREAD_B_NAME  ?= s8
HOLD_SPREAD_DIR     ?= build/hold_spread
HOLD_SPREAD_THREADS ?= 4
HOLD_SPREAD_PYTHON  ?= python3

.PHONY: hold-spread hold-spread-grade hold-spread-stage hold-spread-a hold-spread-b \
  hold-spread-cts hold-spread-cts-grade hold-spread-cts-stage

# One layout's routing stage, run under release 1.3's settings
hold-spread-stage:
	@mkdir -p $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)
	@env STAGE_EXTRA_TCL=scripts/hold_spread.tcl HOLD_SPREAD_STAGE_TCL=area/stages.tcl \
	  HOLD_SPREAD_OUT=$(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/hold_spread.tsv \
	  HOLD_SPREAD_GATES=$(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/gates.tsv \
	  STAGE_DIR=$(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME) FLOW_THREADS=$(HOLD_SPREAD_THREADS) \
	  CTS_ODB=$(HOLD_SPREAD_LAYOUT)/cts/$(DESIGN_NAME).odb \
	  $(call pnr_script,flow/route.tcl) > $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/route.log 2>&1 \
	  || { grep -h '^hold_spread: FAIL' $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/route.log || tail -n 20 $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/route.log; exit 1; }
	@grep -h '^hold_spread:\|^global_route: ' $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)/route.log

# Release 1.3's settings reach the stage through the grade's make
hold-spread-grade:
	$(GRADE_MAKE) hold-spread-stage HOLD_SPREAD_NAME=$(HOLD_SPREAD_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_LAYOUT)

hold-spread-a:
	$(AREA_MAKE) hold-spread-grade HOLD_SPREAD_NAME=$(HOLD_SPREAD_A_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_A)

hold-spread-b:
	$(AREA_MAKE) hold-spread-grade HOLD_SPREAD_NAME=$(HOLD_SPREAD_B_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_B)

hold-spread: hold-spread-a hold-spread-b
	$(HOLD_SPREAD_PYTHON) scripts/hold_spread.py \
	  --a $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_A_NAME)/hold_spread.tsv --a-name $(HOLD_SPREAD_A_NAME) \
	  --b $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_B_NAME)/hold_spread.tsv --b-name $(HOLD_SPREAD_B_NAME) \
	  --output $(HOLD_SPREAD_DIR)/hold_spread.txt

# The clock tree stage of each layout again, with its clock cells by size
# after the tree builder and each repair (scripts/hold_spread_cts.tcl)
hold-spread-cts-stage:
	@mkdir -p $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)_cts
	@env STAGE_EXTRA_TCL=scripts/hold_spread_cts.tcl HOLD_SPREAD_STAGE_TCL=area/stages.tcl \
	  STAGE_DIR=$(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)_cts FLOW_THREADS=$(HOLD_SPREAD_THREADS) \
	  PLACED_ODB=$(HOLD_SPREAD_LAYOUT)/place/$(DESIGN_NAME).odb $(HOLD_SPREAD_CTS_SETTINGS) \
	  $(call pnr_script,flow/cts.tcl) > $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)_cts/cts.log 2>&1 \
	  || { tail -n 20 $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)_cts/cts.log; exit 1; }
	@grep -h '^hold_spread_cts:' $(HOLD_SPREAD_DIR)/$(HOLD_SPREAD_NAME)_cts/cts.log

hold-spread-cts-grade:
	$(GRADE_MAKE) hold-spread-cts-stage HOLD_SPREAD_NAME=$(HOLD_SPREAD_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_LAYOUT) \
	  HOLD_SPREAD_CTS_SETTINGS="$(HOLD_SPREAD_CTS_SETTINGS)"

# Layout a19 had no lead target: its branches kept sg13g2_buf_8
hold-spread-cts:
	$(AREA_MAKE) hold-spread-cts-grade HOLD_SPREAD_NAME=$(HOLD_SPREAD_A_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_A) \
	  HOLD_SPREAD_CTS_SETTINGS="SRAM_LEAD_TARGET="
	$(AREA_MAKE) hold-spread-cts-grade HOLD_SPREAD_NAME=$(HOLD_SPREAD_B_NAME) HOLD_SPREAD_LAYOUT=$(HOLD_SPREAD_B)
