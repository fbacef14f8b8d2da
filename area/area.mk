# Release 1.3: area recovery of the 125 MHz grade, a new layout of release 1.2's function

AREA_NAME     := 125mhz-area
AREA_BUILD    ?= build/$(TOP)-$(AREA_NAME)
AREA_SIGNOFF  ?= signoff/$(TOP)-$(AREA_NAME).toml
AREA_POWER_SIGNOFFS ?= signoff/$(TOP)-$(AREA_NAME)-mem_test.toml signoff/$(TOP)-$(AREA_NAME)-traffic.toml

# Release 1.2's layout, whose outline, pins, keep-out and LEF pins release 1.3 keeps
AREA_REFERENCE ?= $(GRADE_BUILD)

# Layout settings of release 1.3 over the grade's
# The placer keeps none of its own repairs and synthesis buffers go before
# placement, so the stages' repairs work from the placed cells. The hold
# margin and the recovery guard are derived in the specification.
AREA_HOLD_MARGIN     ?= 0.1
AREA_RECOVERY_GUARD  ?= 0.6
AREA_READ_FLOP_REACH ?= 60
AREA_LEAD_LEAF_BUFFER ?= sg13g2_buf_2
AREA_LEAD_BRANCH_BUFFER ?= sg13g2_buf_8
AREA_LEAD_TARGET ?= 0.30
AREA_SCAN_GROUP_BY_GATE ?= 1
# The clock tree stage stops on a lead over release 1.2's upper end, and
# the clock check holds release 1.3's own window, derived in the
# specification from its signed layout
AREA_STAGE_LEAD_MAX  ?= 0.46
AREA_LEAD_MIN        ?= 0.269
AREA_LEAD_MAX        ?= 0.436
AREA_STAGE_INPUTS     = grade125/stages.tcl grade125/report.tcl flow/reset_tree.tcl

# The settings, one a line, by stage of the flow
# Every stage: release 1.3's hooks and the files they source
AREA_LAYOUT_SETTINGS  = STAGE_EXTRA_TCL=area/stages.tcl
AREA_LAYOUT_SETTINGS += STAGE_EXTRA_INPUTS="$(AREA_STAGE_INPUTS)"
AREA_LAYOUT_SETTINGS += STAGE_EXTRA_SETTINGS="recovery=100,$(AREA_RECOVERY_GUARD) spend_slack=1 read_flop_reach=$(AREA_READ_FLOP_REACH)"
# Placement: synthesis buffers out, none of the placer's repairs kept, the
# scan chains stitched by clock gate, slack spent on area, the rd_q flops
# kept within reach of their SRAMs
AREA_LAYOUT_SETTINGS += PLACE_REMOVE_BUFFERS=1
AREA_LAYOUT_SETTINGS += PLACE_KEEP_RESIZE=0
AREA_LAYOUT_SETTINGS += SCAN_GROUP_BY_GATE=$(AREA_SCAN_GROUP_BY_GATE)
AREA_LAYOUT_SETTINGS += SPEND_SLACK=1
AREA_LAYOUT_SETTINGS += READ_FLOP_REACH=$(AREA_READ_FLOP_REACH)
# Clock tree: no hold repair before the global routes, the SRAM lead's
# buffers, window and fanout limit, and area recovery
AREA_LAYOUT_SETTINGS += CTS_HOLD_MARGIN=0
AREA_LAYOUT_SETTINGS += SRAM_LEAD_BRANCH_BUFFER=$(AREA_LEAD_BRANCH_BUFFER)
AREA_LAYOUT_SETTINGS += SRAM_LEAD_LEAF_BUFFER=$(AREA_LEAD_LEAF_BUFFER)
AREA_LAYOUT_SETTINGS += SRAM_CLOCK_LEAD_MAX=$(AREA_STAGE_LEAD_MAX)
AREA_LAYOUT_SETTINGS += SRAM_LEAD_FANOUT_LIMIT=8
AREA_LAYOUT_SETTINGS += SRAM_LEAD_TARGET=$(AREA_LEAD_TARGET)
AREA_LAYOUT_SETTINGS += RECOVERY_PERCENT=100
AREA_LAYOUT_SETTINGS += RECOVERY_SETUP_GUARD=$(AREA_RECOVERY_GUARD)
# Global routes: the hold margin
AREA_LAYOUT_SETTINGS += HOLD_MARGIN=$(AREA_HOLD_MARGIN)
# Any further settings of a trial layout
AREA_LAYOUT_SETTINGS += $(AREA_EXTRA_SETTINGS)
AREA_EXTRA_SETTINGS ?=

# Synthesis searches longer for a smaller netlist that keeps the clock
AREA_SYNTH_EFFORT ?= max

AREA_MAKE = $(MAKE) --no-print-directory GRADE_BUILD=$(AREA_BUILD) GRADE_SIGNOFF=$(AREA_SIGNOFF) SYNTH_EFFORT=$(AREA_SYNTH_EFFORT) \
  GRADE_POWER_SIGNOFFS="$(AREA_POWER_SIGNOFFS)" GRADE_REFERENCE=$(AREA_REFERENCE) GRADE_CLOCK_REFERENCE=$(ECO_BUILD) \
  GRADE_LEF_REFERENCE=$(AREA_REFERENCE)/final/views/$(DESIGN_NAME).lef GRADE_LEF_REFERENCE_NAME=release_1_2 \
  GRADE_LEAD_MIN=$(AREA_LEAD_MIN) GRADE_LEAD_MAX=$(AREA_LEAD_MAX) \
  GRADE_EXTRA_SETTINGS='$(AREA_LAYOUT_SETTINGS)'

.PHONY: area-source area-synth area-floorplan area-place area-cts area-route area-final area-signoff area-power \
  area-checks area-path-groups area-handoff area-report area-equiv-placed ci-area

area-source:
	$(AREA_MAKE) grade-source

area-synth area-floorplan area-place area-cts area-route area-final area-signoff area-power area-path-groups area-handoff area-report area-equiv-placed: area-%:
	$(AREA_MAKE) grade-$*

# Release 1.3's checks need release 1.2's final layout beside it
area-checks: grade-final
	status=0; \
	$(AREA_MAKE) grade-checks || status=1; \
	$(MAKE) --no-print-directory reset-tree-check RESET_TREE_LAYOUT=$(AREA_BUILD) CHECKS_DIR=$(AREA_BUILD)/checks || status=1; \
	$(AREA_MAKE) grade-clock-selftest || status=1; \
	$(MAKE) --no-print-directory reset-tree-check-selftest CHECKS_DIR=$(AREA_BUILD)/checks || status=1; \
	exit $$status

# Release 1.3 in CI: its flow through global placement, the early sign-off
# run on that placement and the equivalence proof of its placed netlist
CI_AREA_BUILD = $(dir $(CI_BUILD))$(TOP)-$(AREA_NAME)

ci-area:
	$(MAKE) --no-print-directory AREA_BUILD=$(CI_AREA_BUILD) ci-area-steps

ci-area-steps:
	$(AREA_MAKE) FLOW_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) grade-place
	signoff run $(AREA_SIGNOFF) --early $(AREA_BUILD)/place/$(TOP).def -D grade=$(AREA_BUILD) \
	  --out $(dir $(CI_BUILD))area_early
	$(AREA_MAKE) FLOW_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) grade-equiv-placed
