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
	@$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(SYNTH_TIE_CMD) >> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 5 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(SYNTH_STATS_CMD) >> $(SYNTH_DIR)/report.txt 2>&1 || { tail -n 5 $(SYNTH_DIR)/report.txt; rm -f $@; exit 1; }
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
	@$(EQUIV_CMD)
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
	@$(BENCH_CMD)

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
include scripts/hold_spread.mk
include scripts/handoff.mk
include scripts/path_groups.mk
include eco/eco.mk
include grade125/grade125.mk
include area/area.mk
include compact/compact.mk
include compact/checks.mk
include scripts/strip_report.mk
include compact/sram_inputs.mk
include scripts/power_windows.mk

# Sign-off
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/early

# Sign-off runs of release 1.0, of the ECO of release 1.1, of the 125 MHz
# grade, of its area recovery and of its compact outline, and the power
# windows of the last three, at most SIGNOFF_JOBS at once, then the project's own checks and the path
# groups on each layout. The runs' verdicts, wall times and peak memory go to
# $(SIGNOFF_RUN_DIR)/runs.tsv and the checks' result lines to checks.txt.
#
# A sign-off run peaked at 13.69 GiB of resident memory and a power run at
# 2.81 GiB (run m1), so the default gives each run 1.2 times 13.7 GiB and
# keeps 6 GiB free: two at once on a machine of 47 GiB. A run that ends
# without a verdict, or takes longer than SIGNOFF_TIMEOUT seconds, fails the
# target, and its last lines name the run and the reason.
SIGNOFF_RUN_PEAK_GIB ?= 13.7
SIGNOFF_HEADROOM     ?= 1.2
SIGNOFF_RESERVE_GIB  ?= 6
SIGNOFF_JOBS         ?= $(shell python3 scripts/signoff_jobs.py --default-jobs --peak-gib $(SIGNOFF_RUN_PEAK_GIB) \
                          --headroom $(SIGNOFF_HEADROOM) --reserve-gib $(SIGNOFF_RESERVE_GIB))
SIGNOFF_TIMEOUT      ?= 10800
SIGNOFF_RUN_DIR      ?= $(dir $(BUILD))signoff_run

# One sign-off job: name, configuration, output folder, flags
signoff_job = "$(1)=$(3).log=signoff run $(2) $(4) --out $(3)"
# Power jobs: release, build folder, configurations, each named by its window
power_jobs  = $(foreach config,$(3),$(call signoff_job,$(1)-$(lastword $(subst -, ,$(basename $(notdir $(config))))),$(config),$(2)/$(basename $(notdir $(config))),--only power$(comma)ir))
comma := ,

SIGNOFF_JOB_LIST = \
  $(call signoff_job,1.0,$(SIGNOFF_CFG),$(BUILD)/signoff) \
  $(call signoff_job,1.1,$(ECO_SIGNOFF),$(ECO_BUILD)/signoff) \
  $(call signoff_job,1.2,$(GRADE_SIGNOFF),$(GRADE_BUILD)/signoff) \
  $(call signoff_job,1.3,$(AREA_SIGNOFF),$(AREA_BUILD)/signoff) \
  $(call signoff_job,1.4,$(COMPACT_SIGNOFF),$(COMPACT_BUILD)/signoff) \
  $(call power_jobs,1.2,$(GRADE_BUILD),$(GRADE_POWER_SIGNOFFS)) \
  $(call power_jobs,1.3,$(AREA_BUILD),$(AREA_POWER_SIGNOFFS)) \
  $(call power_jobs,1.4,$(COMPACT_BUILD),$(COMPACT_POWER_SIGNOFFS))

# The project's checks after sign-off, each a make target with its settings
SIGNOFF_CHECKS = "-k checks CHECK_LAYOUT=$(BUILD)" path-groups eco-checks eco-path-groups \
  grade-checks grade-path-groups area-checks area-path-groups compact-checks compact-path-groups

signoff: final eco-final eco-frozen grade-final area-final compact-final
	@rm -rf $(SIGNOFF_RUN_DIR); mkdir -p $(SIGNOFF_RUN_DIR)
	@echo "signoff: $(words 1.0 1.1 1.2 1.3 1.4 $(GRADE_POWER_SIGNOFFS) $(AREA_POWER_SIGNOFFS) $(COMPACT_POWER_SIGNOFFS)) runs, at most $(SIGNOFF_JOBS) at once, log in $(SIGNOFF_RUN_DIR)/runs.log"
	@status=0; \
	python3 scripts/signoff_jobs.py --jobs $(SIGNOFF_JOBS) --timeout $(SIGNOFF_TIMEOUT) --table $(SIGNOFF_RUN_DIR)/runs.tsv \
	  $(SIGNOFF_JOB_LIST) > $(SIGNOFF_RUN_DIR)/runs.log 2>&1 || status=1; \
	grep '^signoff_jobs: .* ended after' $(SIGNOFF_RUN_DIR)/runs.log; \
	for log in $(BUILD)/signoff.log $(ECO_BUILD)/signoff.log $(GRADE_BUILD)/signoff.log $(AREA_BUILD)/signoff.log \
	           $(COMPACT_BUILD)/signoff.log; do \
	  echo "signoff: $$log"; grep -v '^\[INFO' $$log | tail -n 40; done; \
	for log in $(foreach config,$(GRADE_POWER_SIGNOFFS),$(GRADE_BUILD)/$(basename $(notdir $(config))).log) \
	           $(foreach config,$(AREA_POWER_SIGNOFFS),$(AREA_BUILD)/$(basename $(notdir $(config))).log) \
	           $(foreach config,$(COMPACT_POWER_SIGNOFFS),$(COMPACT_BUILD)/$(basename $(notdir $(config))).log); do \
	  echo "signoff: $$log"; grep -v '^\[INFO' $$log | tail -n 3; done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) -s --no-print-directory $$check > $(SIGNOFF_RUN_DIR)/step.log 2>&1 || { status=1; echo "signoff: FAIL make $$check"; }; \
	  cat $(SIGNOFF_RUN_DIR)/step.log; echo "# make $$check" >> $(SIGNOFF_RUN_DIR)/checks.log; \
	  cat $(SIGNOFF_RUN_DIR)/step.log >> $(SIGNOFF_RUN_DIR)/checks.log; \
	done; rm -f $(SIGNOFF_RUN_DIR)/step.log; \
	{ echo "# Generated by make signoff: the result lines of the project's checks, in the order run"; \
	  grep -E '^# make |^[a-z][a-z0-9_]*: (.*: )?(PASS|FAIL)\b' $(SIGNOFF_RUN_DIR)/checks.log; } > $(SIGNOFF_RUN_DIR)/checks.txt; \
	sed -n '/^signoff_jobs: run, verdict/,$$p' $(SIGNOFF_RUN_DIR)/runs.log; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see the lines above"; else echo "signoff: PASS every run has a verdict, every check passed"; fi; \
	exit $$status

# Continuous integration
# CI builds in a root of its own, so that it never touches a layout that is
# being worked on in the default build folder.
CI_BUILD   ?= build/ci/$(TOP)
CI_THREADS ?= 4
CI_STEPS   := ci-signoff ci-eco-bench ci-place ci-equiv ci-early ci-floorplan ci-grade ci-area ci-compact
CI_MAKE     = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) FLOW_BUILD=$(CI_BUILD) \
              LAYOUT_NETLIST=$(CI_BUILD)/synth/$(TOP).v FLOW_THREADS=$(CI_THREADS) \
              SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)

ci-signoff:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(dir $(CI_BUILD))signoff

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
