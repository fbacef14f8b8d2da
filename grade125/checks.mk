# Project checks of the 125 MHz grade

GRADE_CHECKS_DIR   ?= $(GRADE_BUILD)/checks
GRADE_SELFTEST_DIR ?= $(GRADE_CHECKS_DIR)/selftest
GRADE_CHECK_RUN     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Release 1.1's final layout, whose outline, keep-out and pins the grade keeps
GRADE_REFERENCE    ?= $(ECO_BUILD)
GRADE_REFERENCE_DEF = $(GRADE_REFERENCE)/final/$(TOP).def

# SRAM clock lead window of the specification (ns): the read into rd_q
# keeps about 0.1 ns at the lower bound, and the skew limit less the flops'
# spread after their mean sets the upper one
GRADE_LEAD_MIN ?= 0.15
GRADE_LEAD_MAX ?= 0.46

GRADE_SPEF_SLOW ?= $(GRADE_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
GRADE_SPEF_FAST ?= $(GRADE_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef

.PHONY: grade-check-floorplan grade-clock-report grade-check-floorplan-selftest grade-clock-selftest grade-check-selftest

# Placed layout against the floorplan targets and release 1.1's outline and pins
grade-check-floorplan:
	$(GRADE_CHECK_RUN) check-floorplan CHECK_LAYOUT=$(GRADE_BUILD) CHECK_FLOORPLAN_REFERENCE=$(GRADE_REFERENCE_DEF) CHECK_FLOORPLAN_ARGS="$(CHECK_FLOORPLAN_ARGS)"

# Skew and insertion at both corners, and the lead window at the slow corner
# An empty window would quietly bring back release 1.0's lead rule, so it
# stops the check instead.
grade-clock-report:
	@test -n "$(GRADE_LEAD_MIN)" -a -n "$(GRADE_LEAD_MAX)" || \
	  { echo "clock_report: FAIL GRADE_LEAD_MIN and GRADE_LEAD_MAX must give the lead window"; exit 1; }
	$(GRADE_CHECK_RUN) clock-report CHECK_LAYOUT=$(GRADE_BUILD) CHECKS_DIR=$(GRADE_CHECKS_DIR) \
	  CHECK_SPEF_SLOW=$(GRADE_SPEF_SLOW) CHECK_SPEF_FAST=$(GRADE_SPEF_FAST) CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  CLOCK_LEAD_WINDOW="$(GRADE_LEAD_MIN) $(GRADE_LEAD_MAX)"

# Each grade check must fail on its bad input
grade-check-selftest: grade-check-floorplan-selftest grade-clock-selftest

grade-check-floorplan-selftest grade-clock-selftest: SELFTEST_DIR = $(GRADE_SELFTEST_DIR)

# Release 1.1's layout with two stamp pins swapped, then with its outline moved
GRADE_FLOORPLAN_CASE = check-floorplan CHECK_LAYOUT=$(GRADE_REFERENCE) \
  CHECK_FLOORPLAN_REFERENCE=$(GRADE_REFERENCE_DEF) CHECK_PLACED_DEF=$(GRADE_SELFTEST_DIR)

grade-check-floorplan-selftest:
	@mkdir -p $(GRADE_SELFTEST_DIR)
	$(CHECK_PYTHON) tests/cases/floorplan/alter_def.py --def $(GRADE_REFERENCE_DEF) \
	  --output $(GRADE_SELFTEST_DIR)/swapped_pins.def --swap-pins 'stamp_data[0]' 'stamp_data[1]'
	$(call expect_failure,grade-check-floorplan-pins,$(GRADE_FLOORPLAN_CASE)/swapped_pins.def,FAIL reference pin order)
	$(CHECK_PYTHON) tests/cases/floorplan/alter_def.py --def $(GRADE_REFERENCE_DEF) \
	  --output $(GRADE_SELFTEST_DIR)/moved_die.def --move-die 480
	$(call expect_failure,grade-check-floorplan-outline,$(GRADE_FLOORPLAN_CASE)/moved_die.def,FAIL reference outline)
	rm -f $(GRADE_SELFTEST_DIR)/swapped_pins.def $(GRADE_SELFTEST_DIR)/moved_die.def
	@echo "selftest: PASS the grade's floorplan check failed on each bad layout"

# Release 1.1's SRAM clocks are balanced with the flops, so their lead over
# rd_q is near zero and below the window. Its sign-off parasitics may be
# missing, so this reads the final stage's SPEF, scaled to each corner by the
# flow.
GRADE_CLOCK_REFERENCE ?= $(GRADE_REFERENCE)
GRADE_CLOCK_CASE = clock-report CHECK_LAYOUT=$(GRADE_CLOCK_REFERENCE) CHECKS_DIR=$(GRADE_SELFTEST_DIR) \
  CHECK_SPEF_SLOW=$(GRADE_CLOCK_REFERENCE)/final/$(TOP)_slow.spef CHECK_SPEF_FAST=$(GRADE_CLOCK_REFERENCE)/final/$(TOP)_fast.spef \
  CORE_PERIOD_NS=$(GRADE_PERIOD_NS) CLOCK_LEAD_WINDOW="$(GRADE_LEAD_MIN) $(GRADE_LEAD_MAX)"

grade-clock-selftest:
	@mkdir -p $(GRADE_SELFTEST_DIR)
	$(call expect_failure,grade-clock-report,$(GRADE_CLOCK_CASE),SRAM lead outside the window)
	@echo "selftest: PASS the grade's clock check failed on release 1.1's balanced SRAM clocks"
