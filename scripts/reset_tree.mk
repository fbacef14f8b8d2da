# Reset release tree check

ifeq ($(origin expect_failure),undefined)
include scripts/checks.mk
endif

RESET_TREE_LAYOUT    ?= build/flim_engine-125mhz-area
RESET_TREE_NETLIST   ?= $(RESET_TREE_LAYOUT)/final/flim_engine.v
RESET_TREE_DIR       ?= $(CHECKS_DIR)/reset_tree/$(notdir $(RESET_TREE_LAYOUT))
RESET_TREE_THREADS   ?= 2

# Parasitics at the slow corner: sign-off's where the layout has them, which
# give sign-off's slacks to 2 ps, else the flow's, which read about 60 ps
# worse on release 1.2
RESET_TREE_SIGNOFF_SPEF = $(RESET_TREE_LAYOUT)/signoff/parasitics/slow_1p08V_125C.spef
RESET_TREE_SPEF ?= $(if $(wildcard $(RESET_TREE_SIGNOFF_SPEF)),$(RESET_TREE_SIGNOFF_SPEF),$(RESET_TREE_LAYOUT)/final/flim_engine_slow.spef)

# Core period of the layout's constraints; empty gives releases 1.0 and
# 1.1 their own 8.695 ns
RESET_TREE_PERIOD_NS ?= 8.0

# Slack bounds in ns: recovery in func, and against the reset bound of one
# core period in shift
RESET_TREE_FUNC_SLACK  ?= 3.0
RESET_TREE_SHIFT_SLACK ?= 2.0

# Sign-off times the cells with the flow platform's Liberty files
RESET_TREE_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM_SLOW)

.PHONY: reset-tree-check reset-tree-check-selftest reset-tree-check-case

# One timing session: mode, constraints, slack bound
define reset_tree_session
	@RESET_TREE_MODE=$(1) RESET_TREE_SDC=$(2) RESET_TREE_SLACK=$(3) RESET_TREE_NETLIST=$(RESET_TREE_NETLIST) \
	  RESET_TREE_SPEF=$(RESET_TREE_SPEF) RESET_TREE_LIBS="$(RESET_TREE_LIBS)" CORE_PERIOD_NS=$(RESET_TREE_PERIOD_NS) \
	  $(call pnr_session,$(RESET_TREE_THREADS),scripts/reset_tree_check.tcl) \
	  > $(RESET_TREE_DIR)/$(1).log 2>&1; status=$$?; grep '^reset_tree_check' $(RESET_TREE_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^reset_tree_check: .*FAIL' $(RESET_TREE_DIR)/$(1).log; then \
	    tail -n 5 $(RESET_TREE_DIR)/$(1).log; echo "reset_tree_check: $(1): FAIL the session ended with status $$status"; fi; \
	  exit $$status
endef

# Both sessions run, and the target fails if either does
reset-tree-check:
	@mkdir -p $(RESET_TREE_DIR)
	@echo "reset_tree_check: layout $(RESET_TREE_LAYOUT)"
	@func=0; shift=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-tree-session-func || func=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-tree-session-shift || shift=1; \
	  test $$func -eq 0 -a $$shift -eq 0

.PHONY: reset-tree-session-func reset-tree-session-shift

reset-tree-session-func:
	$(call reset_tree_session,func,constraints/func.sdc,$(RESET_TREE_FUNC_SLACK))

reset-tree-session-shift:
	$(call reset_tree_session,shift,constraints/shift.sdc,$(RESET_TREE_SHIFT_SLACK))

# Release 1.2's chain of repair buffers must fail the check
reset-tree-check-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,reset-tree-check,reset-tree-check-case,func: FAIL depth 20 over the bound of 5)
	@echo "selftest: PASS reset-tree-check failed on release 1.2's chain"

reset-tree-check-case:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-tree-check RESET_TREE_LAYOUT=build/flim_engine-125mhz
