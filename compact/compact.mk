# Release 1.4: the 125 MHz grade in a compact outline, a new layout of
# release 1.2's function from release 1.3's synthesized netlist and steps

COMPACT_NAME    := 125mhz-compact
COMPACT_BUILD   ?= build/$(TOP)-$(COMPACT_NAME)
COMPACT_SIGNOFF ?= signoff/$(TOP)-$(COMPACT_NAME).toml
COMPACT_POWER_SIGNOFFS ?= signoff/$(TOP)-$(COMPACT_NAME)-mem_test.toml signoff/$(TOP)-$(COMPACT_NAME)-traffic.toml
# Supply feed points of the compact outline, at the pitch of the integration
# notes, generated from its final layout
COMPACT_SOURCES ?= signoff/$(TOP)-$(COMPACT_NAME).sources.toml

# Release 1.2's layout, whose pin sides and pin order release 1.4 keeps
COMPACT_PIN_REFERENCE ?= $(GRADE_BUILD)

# Outline fixed at 330 rows, solved from release 1.2's synthesized netlist
# at 60% with the keep-out at the PLL's own size (specification, release
# 1.4's outline): die 2540.16 x 1270.08 um, core 2520.00 x 1247.40 um
COMPACT_ROWS        ?= 330
COMPACT_UTILIZATION ?= 0.60
COMPACT_KEEPOUT     ?= 674.73 449.82
COMPACT_DIE         ?= 2540.16 1270.08

# TopMetal1 strap offset from the core's west edge (um), derived in the
# specification from the SRAMs' pin edges
COMPACT_TM1_STRAP_OFFSET ?= 19.57

# Cells of the clock tree builder: buffers only. Given no list, the builder
# picks buffers or inverter pairs by itself, and the pick flips with the
# placement (specification, hold padding spread of release 1.3).
COMPACT_CTS_BUF_LIST ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# SRAM clock lead: the clock tree stage stops on a lead over its upper
# bound, and the clock check holds release 1.4's window, derived in the
# specification from release 1.4's own tree
COMPACT_STAGE_LEAD_MAX ?= $(AREA_STAGE_LEAD_MAX)
COMPACT_LEAD_TARGET    ?= $(AREA_LEAD_TARGET)
COMPACT_LEAD_MIN       ?= 0.242
COMPACT_LEAD_MAX       ?= 0.410

# Paths into the SRAM inputs lose the whole lead, so the recovery keeps
# those under their least setup allowance at the first placement with the
# tree, 2.84 ns (specification, release 1.4's SRAM lead window)
COMPACT_SRAM_INPUT_GUARD ?= 2.84
COMPACT_STAGE_INPUTS = area/stages.tcl $(AREA_STAGE_INPUTS) compact/sram_inputs.tcl

# The SRAM pins' buffer of the lead: a buf_8 in place of a buf_4 gives the
# read 0.08 ns, where release 1.3's lead left it 0.006 ns short at sign-off
COMPACT_LEAD_PIN_BUFFER ?= sg13g2_buf_8

# Hold uncertainty of the SRAM clock pins in the ECO's hold repair: the
# constraints' 0.05 ns and 0.10 ns more, for the westmost pair's inputs
# that lose up to 0.046 ns from the ECO to sign-off (specification, hold
# margin of release 1.4)
COMPACT_ECO_SRAM_HOLD ?= 0.15

# Guard of the grid's shapes beside a narrowed trunk, and its reach, in um
COMPACT_TRUNK_PAD_GUARD ?= 0.15
COMPACT_TRUNK_PAD_WINDOW ?= 10

# Release 1.3's layout settings, then release 1.4's, one a line by stage
# Every stage: release 1.4's hooks and the files they source
COMPACT_LAYOUT_SETTINGS  = STAGE_EXTRA_TCL=compact/stages.tcl
COMPACT_LAYOUT_SETTINGS += STAGE_EXTRA_INPUTS="$(COMPACT_STAGE_INPUTS)"
COMPACT_LAYOUT_SETTINGS += STAGE_EXTRA_SETTINGS="recovery=100,$(AREA_RECOVERY_GUARD) spend_slack=1 read_flop_reach=$(AREA_READ_FLOP_REACH) sram_input_guard=$(COMPACT_SRAM_INPUT_GUARD) eco_sram_hold=$(COMPACT_ECO_SRAM_HOLD) pad_guard=$(COMPACT_TRUNK_PAD_GUARD),$(COMPACT_TRUNK_PAD_WINDOW)"
# Floorplan: the fixed outline and the keep-out by size
COMPACT_LAYOUT_SETTINGS += CORE_ROWS=$(COMPACT_ROWS)
COMPACT_LAYOUT_SETTINGS += CORE_UTILIZATION=$(COMPACT_UTILIZATION)
COMPACT_LAYOUT_SETTINGS += KEEPOUT_SIZE="$(COMPACT_KEEPOUT)"
# Power grid: TopMetal1 straps a step east of release 1.0's, so that no
# strap's via stack stands within 4 um of an SRAM's pin edge on the channel
# side. At a quarter pitch one stood 0.54 um from bank 0's pins, and the
# router found no access to ten of them.
COMPACT_LAYOUT_SETTINGS += TM1_STRAP_OFFSET=$(COMPACT_TM1_STRAP_OFFSET)
# Clock tree: the builder's cells, the lead's pin buffer, and the recovery's
# guard of the SRAM inputs
COMPACT_LAYOUT_SETTINGS += CTS_BUF_LIST="$(COMPACT_CTS_BUF_LIST)"
COMPACT_LAYOUT_SETTINGS += SRAM_LEAD_PIN_BUFFER=$(COMPACT_LEAD_PIN_BUFFER)
COMPACT_LAYOUT_SETTINGS += RECOVERY_SRAM_INPUT_GUARD=$(COMPACT_SRAM_INPUT_GUARD)
# ECO: the hold uncertainty of the SRAM clock pins in the hold repair
COMPACT_LAYOUT_SETTINGS += ECO_SRAM_HOLD_UNCERTAINTY=$(COMPACT_ECO_SRAM_HOLD)
# ECO: routing obstructions around the grid's Metal4 and Metal5 shapes
# within 10 um of a place where the router narrows a trunk beside them, 0.15
# um wider than each shape, for the trunk's route again: the track next to a
# pad (0.14 um off it at the trunk's 0.40 um width) is closed, and the track
# after it (0.62 um off) keeps the rule's 0.42 um spacing to the obstruction
COMPACT_LAYOUT_SETTINGS += TRUNK_PAD_GUARD=$(COMPACT_TRUNK_PAD_GUARD) TRUNK_PAD_WINDOW=$(COMPACT_TRUNK_PAD_WINDOW)
# Any further settings of a trial layout
COMPACT_LAYOUT_SETTINGS += $(COMPACT_EXTRA_SETTINGS)
COMPACT_EXTRA_SETTINGS ?=

# Release 1.3's make, in release 1.4's build folder, with release 1.4's
# settings after release 1.3's
COMPACT_MAKE = $(MAKE) --no-print-directory AREA_BUILD=$(COMPACT_BUILD) AREA_SIGNOFF=$(COMPACT_SIGNOFF) \
  AREA_POWER_SIGNOFFS="$(COMPACT_POWER_SIGNOFFS)" AREA_REFERENCE=$(COMPACT_PIN_REFERENCE) COMPACT_PIN_REFERENCE=$(COMPACT_PIN_REFERENCE) \
  AREA_LEAD_MIN=$(COMPACT_LEAD_MIN) AREA_LEAD_MAX=$(COMPACT_LEAD_MAX) \
  AREA_LEAD_TARGET=$(COMPACT_LEAD_TARGET) AREA_STAGE_LEAD_MAX=$(COMPACT_STAGE_LEAD_MAX) \
  AREA_EXTRA_SETTINGS='$(COMPACT_LAYOUT_SETTINGS)' COMPACT_SUBMAKE=1

# The checks and hand-off of release 1.3's make, with release 1.4's floorplan
# check and its LEF pins held to release 1.2's by side and order
COMPACT_CHECK_SETTINGS = GRADE_FLOORPLAN_CHECK=compact-check-floorplan GRADE_LEF_COMPARE_ARGS=--sides-and-order

.PHONY: compact-hold-trace-stages compact-hold-trace-points compact-source compact-synth compact-floorplan compact-place compact-cts compact-route compact-final \
  compact-signoff compact-power compact-path-groups compact-handoff compact-report compact-equiv-placed \
  compact-checks compact-feed-points compact-drops ci-compact ci-compact-steps

compact-source compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-signoff compact-power \
compact-path-groups compact-report compact-equiv-placed: compact-%:
	$(COMPACT_MAKE) area-$*

compact-handoff:
	$(COMPACT_MAKE) $(COMPACT_CHECK_SETTINGS) area-handoff

# Release 1.4's checks, the feed points of its sign-off configuration, and
# the floorplan check's own failure on a keep-out made by the fractions
compact-checks: grade-final compact-final
	status=0; \
	$(COMPACT_MAKE) $(COMPACT_CHECK_SETTINGS) area-checks || status=1; \
	$(MAKE) --no-print-directory compact-feed-points || status=1; \
	$(MAKE) --no-print-directory compact-check-selftest || status=1; \
	exit $$status

# The committed feed points must be those of the final layout
compact-feed-points: compact-final
	@grep -v '^# Generated by' $(COMPACT_SOURCES) > $(COMPACT_BUILD)/final/sources_committed.txt
	@grep -v '^# Generated by' $(COMPACT_BUILD)/final/sources.toml > $(COMPACT_BUILD)/final/sources_layout.txt
	@diff $(COMPACT_BUILD)/final/sources_committed.txt $(COMPACT_BUILD)/final/sources_layout.txt > /dev/null \
	  || { echo "feed_points: FAIL $(COMPACT_SOURCES) differs from $(COMPACT_BUILD)/final/sources.toml"; exit 1; }
	@echo "feed_points: PASS $(COMPACT_SOURCES) holds the feed points of release 1.4's final layout"

# Release 1.4 in CI: its flow through global placement, the early sign-off
# run on that placement and the equivalence proof of its placed netlist
CI_COMPACT_BUILD = $(dir $(CI_BUILD))$(TOP)-$(COMPACT_NAME)

ci-compact:
	$(MAKE) --no-print-directory COMPACT_BUILD=$(CI_COMPACT_BUILD) ci-compact-steps

ci-compact-steps:
	$(COMPACT_MAKE) FLOW_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) area-place
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_BUILD)/place/$(TOP).def -D grade=$(COMPACT_BUILD) \
	  --out $(dir $(CI_BUILD))compact_early
	$(COMPACT_MAKE) FLOW_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) area-equiv-placed

# Static drop by unit over the power windows of releases 1.3 and 1.4
COMPACT_DROPS ?= $(COMPACT_BUILD)/reports/drop_by_unit.txt

compact-drops:
	@mkdir -p $(dir $(COMPACT_DROPS))
	python3 scripts/drop_by_unit.py --output $(COMPACT_DROPS) \
	  $(foreach window,traffic mem_test,--run "1.3 $(window)=$(AREA_BUILD)/$(TOP)-$(AREA_NAME)-$(window)") \
	  $(foreach window,traffic mem_test,--run "1.4 $(window)=$(COMPACT_BUILD)/$(TOP)-$(COMPACT_NAME)-$(window)")

# Hold points inside the stages of release 1.4's layout
# The layout is made again in a folder of its own, with the hold trace as
# each stage's extra script around release 1.4's own, from the same make
# and settings, so that the stages see what the build's stages saw. The
# trace holds it to the build's DEF at every stage, and fails otherwise.
COMPACT_HOLD_TRACE_BUILD ?= build/compact_hold_trace
COMPACT_HOLD_TRACE_DIR    = $(COMPACT_HOLD_TRACE_BUILD)/hold_trace
COMPACT_HOLD_TRACE_POINTS = $(COMPACT_HOLD_TRACE_DIR)/stage_points.txt

compact-hold-trace-stages: compact-final
	@mkdir -p $(COMPACT_HOLD_TRACE_DIR)
	$(MAKE) --no-print-directory $(COMPACT_HOLD_TRACE_DIR)/ends.txt HOLD_TRACE_BUILD=$(COMPACT_BUILD) \
	  HOLD_TRACE_DIR=$(COMPACT_HOLD_TRACE_DIR)
	$(MAKE) --no-print-directory compact-final COMPACT_BUILD=$(COMPACT_HOLD_TRACE_BUILD) \
	  COMPACT_EXTRA_SETTINGS='STAGE_EXTRA_TCL=scripts/hold_trace.tcl HOLD_TRACE_STAGE_TCL=compact/stages.tcl HOLD_TRACE_IN_STAGE=1 HOLD_TRACE_DIR=$(COMPACT_HOLD_TRACE_DIR) HOLD_TRACE_ENDS=$(COMPACT_HOLD_TRACE_DIR)/ends.txt HOLD_TRACE_WORST=$(HOLD_TRACE_COUNT)'
	$(MAKE) --no-print-directory compact-hold-trace-points

# The traced layout against the build's, stage by stage, and its points
compact-hold-trace-points:
	@for stage in place cts route eco final; do \
	  cmp -s $(COMPACT_HOLD_TRACE_BUILD)/$$stage/$(TOP).def $(COMPACT_BUILD)/$$stage/$(TOP).def \
	    || { echo "hold_trace: FAIL the traced $$stage stage's DEF differs from $(COMPACT_BUILD)'s"; exit 1; }; \
	done
	@{ echo "# Generated by make compact-hold-trace-stages (scripts/hold_trace.tcl inside each stage): worst setup and hold at each point, in the order the stages wrote them"; \
	  grep -h '^\(cts_legalized\|[a-z_]*_hold_repaired\|[a-z_]*_stage\): [a-z]* corner setup WNS' \
	    $(foreach stage,cts route eco,$(COMPACT_HOLD_TRACE_BUILD)/$(stage)/$(stage).log); } > $(COMPACT_HOLD_TRACE_POINTS)
	@test $$(grep -c WNS $(COMPACT_HOLD_TRACE_POINTS)) -ge 18 \
	  || { echo "hold_trace: FAIL fewer points than the stages write in $(COMPACT_HOLD_TRACE_POINTS)"; exit 1; }
	@echo "hold_trace: PASS every stage gave the build's DEF again; points in $(COMPACT_HOLD_TRACE_POINTS)"
