# flim_engine build

TOP         := flim_engine
QUEUE_DEPTH ?= 7
DESIGN_JSON ?= design.json
BUILD       ?= build/$(TOP)
SIGNOFF_CFG ?= signoff/$(TOP).toml
FUNC_SDC    ?= constraints/func.sdc

# RTL from the design description, else every unit in rtl/
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
BENCH_DIR     := $(BUILD)/bench

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth equiv model bench floorplan place cts route final early signoff ci FORCE \
        ci-signoff ci-place ci-equiv ci-early ci-floorplan

all: synth

# Rewrite a stage's input hash only when the files or settings change, so
# that a stage is redone on content and never on dates alone.
define input_hash
	@mkdir -p $(dir $@)
	@{ printf '%s\n' '$(subst ','\'',$(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call input_hash,$(RTL_FILES) $(FUNC_SDC) $(wildcard $(SYNTH_SDC_DIR)/sdc.tcl) $(SYNTH_SCRIPTS) $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_SETTINGS) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: QUEUE_DEPTH $(QUEUE_DEPTH), log in $(SYNTH_DIR)/synth.log"
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(SYNTH_TIE_CMD) >> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 5 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(SYNTH_STATS_CMD) >> $(SYNTH_DIR)/report.txt 2>&1 || { tail -n 5 $(SYNTH_DIR)/report.txt; rm -f $@; exit 1; }
	@$(SYNTH_LOG_SUMMARY)
	@tail -n 4 $(SYNTH_DIR)/report.txt

synth: $(SYNTH_NETLIST)

# Equivalence of NETLIST against the RTL
NETLIST     ?= $(SYNTH_NETLIST)
EQUIV_DIR   ?= $(BUILD)/equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/hints

$(EQUIV_DIR)/inputs.sha: FORCE | $(NETLIST)
	$(call input_hash,$(NETLIST) $(RTL_FILES) $(SYNTH_LIBS) $(EQUIV_SCRIPTS) $(wildcard $(EQUIV_HINTS)/hints.lec),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	@rm -f $@
	$(EQUIV_CMD)
	@touch $@

equiv: $(EQUIV_DIR)/pass

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Testbench in the simulator
bench:
	$(BENCH_CMD)

# Layout flow
FLOW_BUILD     := $(BUILD)
PLACED_DEF     ?= $(BUILD)/place/$(TOP).def
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place cts route final:
	@echo "$@: flow/flow.mk is missing"; exit 1
endif

# Project checks of the layout and netlists
CHECK_LAYOUT ?= $(BUILD)
include scripts/checks.mk
include scripts/reset_tree.mk
include scripts/breakdown.mk
include scripts/hold_trace.mk
include scripts/handoff.mk
include scripts/path_groups.mk
include eco/eco.mk
include grade125/grade125.mk
include area/area.mk
include scripts/power_windows.mk

# Sign-off
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/early

# Sign-off runs of release 1.0, of the ECO of release 1.1, of the 125 MHz
# grade and of its area recovery side by side, then the power windows of the
# last two, and the project's own checks and the path groups on each layout
signoff: final eco-final eco-frozen grade-final area-final
	status=0; \
	signoff run $(SIGNOFF_CFG) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF) --out $(ECO_BUILD)/signoff > $(ECO_BUILD)/signoff.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_SIGNOFF) --out $(GRADE_BUILD)/signoff > $(GRADE_BUILD)/signoff.log 2>&1 & grade=$$!; \
	signoff run $(AREA_SIGNOFF) --out $(AREA_BUILD)/signoff > $(AREA_BUILD)/signoff.log 2>&1 & area=$$!; \
	wait $$base || status=1; grep -v '^\[INFO' $(BUILD)/signoff.log; \
	wait $$eco || status=1; grep -v '^\[INFO' $(ECO_BUILD)/signoff.log; \
	wait $$grade || status=1; grep -v '^\[INFO' $(GRADE_BUILD)/signoff.log; \
	wait $$area || status=1; grep -v '^\[INFO' $(AREA_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory grade-power || status=1; \
	$(MAKE) --no-print-directory area-power || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_LAYOUT=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory path-groups || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-path-groups || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-path-groups || status=1; \
	$(MAKE) --no-print-directory area-checks || status=1; \
	$(MAKE) --no-print-directory area-path-groups || status=1; \
	exit $$status

# Continuous integration
# CI builds in a root of its own, so that it never touches a layout that is
# being worked on in the default build folder.
CI_BUILD   ?= build/ci/$(TOP)
CI_THREADS ?= 4
CI_STEPS   := ci-signoff ci-eco-bench ci-place ci-equiv ci-early ci-floorplan ci-grade ci-area
CI_MAKE     = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) FLOW_BUILD=$(CI_BUILD) \
              LAYOUT_NETLIST=$(CI_BUILD)/synth/$(TOP).v FLOW_THREADS=$(CI_THREADS) \
              SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)

ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants --out $(dir $(CI_BUILD))signoff

ci-place:
	$(CI_MAKE) place

ci-equiv:
	$(CI_MAKE) place
	$(CI_MAKE) equiv NETLIST=$(CI_BUILD)/place/$(TOP).v EQUIV_DIR=$(CI_BUILD)/equiv

ci-early:
	$(CI_MAKE) place
	signoff run $(SIGNOFF_CFG) --early $(CI_BUILD)/place/$(TOP).def --out $(dir $(CI_BUILD))early

ci-floorplan:
	$(CI_MAKE) place
	$(CI_MAKE) check-floorplan CHECK_LAYOUT=$(CI_BUILD)

# Run every step, report each and fail at the end if any failed
ci:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: wall $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
