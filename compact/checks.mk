# Project checks of release 1.4

COMPACT_CHECKS_DIR   ?= $(COMPACT_BUILD)/checks
COMPACT_SELFTEST_DIR ?= $(COMPACT_CHECKS_DIR)/selftest
COMPACT_CHECK_RUN     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Fixed outline, keep-out by its own size, and release 1.2's pin sides and order
COMPACT_FLOORPLAN_ARGS = --fixed-outline $(COMPACT_ROWS) $(COMPACT_DIE) --keepout-size $(COMPACT_KEEPOUT) --reference-scope pins
COMPACT_REFERENCE_DEF ?= $(COMPACT_PIN_REFERENCE)/final/$(TOP).def
COMPACT_FLOORPLAN_CASE = check-floorplan CHECK_FLOORPLAN_REFERENCE=$(COMPACT_REFERENCE_DEF)

.PHONY: compact-check-floorplan compact-check-floorplan-selftest compact-lef-pins compact-lef-pins-selftest \
  compact-check-selftest

# Placed layout against the fixed outline and release 1.2's pins
compact-check-floorplan:
	$(COMPACT_CHECK_RUN) check-floorplan CHECK_LAYOUT=$(COMPACT_BUILD) CHECK_FLOORPLAN_REFERENCE=$(COMPACT_REFERENCE_DEF) \
	  CHECK_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)"

# Hand-off LEF against release 1.2's, by pin side and order only
COMPACT_LEF_REFERENCE ?= $(COMPACT_PIN_REFERENCE)/final/views/$(TOP).lef
COMPACT_LEF_VIEW      ?= $(COMPACT_BUILD)/handoff/$(TOP).lef
COMPACT_LEF_REPORT    ?= $(COMPACT_BUILD)/handoff/checks/lef_pins_release_1_2.txt

compact-lef-pins:
	@test -s $(COMPACT_LEF_VIEW) || { echo "lef_pins_equal: FAIL $(COMPACT_LEF_VIEW) is missing"; exit 1; }
	@mkdir -p $(dir $(COMPACT_LEF_REPORT))
	$(CHECK_PYTHON) eco/lef_pins_equal.py --sides-and-order --reference $(COMPACT_LEF_REFERENCE) --view $(COMPACT_LEF_VIEW) \
	  --macro $(TOP) --report $(COMPACT_LEF_REPORT)

# Each check of release 1.4 must fail on its bad input
compact-check-selftest: compact-check-floorplan-selftest compact-lef-pins-selftest

compact-check-floorplan-selftest compact-lef-pins-selftest: SELFTEST_DIR = $(COMPACT_SELFTEST_DIR)

# Release 1.4's floorplan stage on its own netlist, with the keep-out left
# to the die's fractions. The settings are given here as the grade's make
# gets them, because release 1.4's make passes them on only to that make.
COMPACT_FRACTIONS_BUILD   = $(COMPACT_SELFTEST_DIR)/fractions
COMPACT_SELFTEST_THREADS ?= 4
COMPACT_FRACTIONS_MAKE    = $(COMPACT_MAKE) ECO_SUBMAKE=1 GRADE_SUBMAKE=1 BUILD=$(COMPACT_FRACTIONS_BUILD) \
  FLOW_BUILD=$(COMPACT_FRACTIONS_BUILD) LAYOUT_NETLIST=$(COMPACT_BUILD)/synth/$(TOP).v FLOW_THREADS=$(COMPACT_SELFTEST_THREADS) \
  $(GRADE_FLOW_SETTINGS) $(AREA_LAYOUT_SETTINGS) $(COMPACT_LAYOUT_SETTINGS) KEEPOUT_SIZE=

# The floorplan stage's layout has no scan chains stitched yet
COMPACT_FRACTIONS_CASE = $(COMPACT_FLOORPLAN_CASE) CHECK_LAYOUT=$(COMPACT_BUILD) \
  CHECK_PLACED_DEF=$(COMPACT_FRACTIONS_BUILD)/floorplan/$(TOP).def CHECK_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS) --unstitched-ok"
COMPACT_OUTLINE_CASE = $(COMPACT_FLOORPLAN_CASE) CHECK_LAYOUT=$(COMPACT_PIN_REFERENCE) \
  CHECK_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)"

compact-check-floorplan-selftest:
	@test -s $(COMPACT_BUILD)/synth/$(TOP).v || \
	  { echo "selftest: FAIL $(COMPACT_BUILD)/synth/$(TOP).v is missing, make compact-synth first"; exit 1; }
	@mkdir -p $(COMPACT_SELFTEST_DIR)
	$(COMPACT_FRACTIONS_MAKE) floorplan
	$(call expect_failure,compact-check-floorplan-fractions,$(COMPACT_FRACTIONS_CASE),FAIL keep-out rows)
	$(call expect_failure,compact-check-floorplan-outline,$(COMPACT_OUTLINE_CASE),FAIL fixed outline)
	@echo "selftest: PASS release 1.4's floorplan check failed on the keep-out by fractions and on release 1.2's outline"

# Release 1.2's LEF must pass against itself and fail with two stamp pins swapped
COMPACT_LEF_CASE = compact-lef-pins COMPACT_LEF_REFERENCE=$(COMPACT_LEF_REFERENCE)

compact-lef-pins-selftest:
	@mkdir -p $(COMPACT_SELFTEST_DIR)
	$(COMPACT_CHECK_RUN) $(COMPACT_LEF_CASE) COMPACT_LEF_VIEW=$(COMPACT_LEF_REFERENCE) \
	  COMPACT_LEF_REPORT=$(COMPACT_SELFTEST_DIR)/lef_pins_same.txt
	$(CHECK_PYTHON) tests/cases/floorplan/alter_lef.py --lef $(COMPACT_LEF_REFERENCE) \
	  --output $(COMPACT_SELFTEST_DIR)/swapped_pins.lef --swap-pins 'stamp_data[0]' 'stamp_data[1]'
	$(call expect_failure,compact-lef-pins,$(COMPACT_LEF_CASE) COMPACT_LEF_VIEW=$(COMPACT_SELFTEST_DIR)/swapped_pins.lef COMPACT_LEF_REPORT=$(COMPACT_SELFTEST_DIR)/lef_pins_swapped.txt,FAIL pin sides and order differ)
	@echo "selftest: PASS the LEF pin comparison passed release 1.2's LEF and failed it with two pins swapped"
