# Project checks of the layout, the clock tree and the netlists

ifeq ($(origin sim_run),undefined)
include tools/tools.mk
endif

CHECKS_DIR    ?= build/checks
CHECK_LAYOUT  ?= build/flim_engine
CHECK_THREADS ?= 2
CHECK_PYTHON  ?= python3

# Kit views
CHECK_KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM      ?= RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_LEFS      ?= $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(CHECK_KIT)/sg13g2_sram/lef/$(CHECK_SRAM).lef
CHECK_CELL_SLOW ?= $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_CELL_FAST ?= $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CHECK_SRAM_SLOW ?= $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_SRAM_FAST ?= $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_LEF_ARGS   = $(foreach lef,$(CHECK_LEFS),--lef $(lef))

# Layout databases and netlists
CHECK_PLACED_DEF    ?= $(CHECK_LAYOUT)/place/flim_engine.def
CHECK_CTS_DEF       ?= $(CHECK_LAYOUT)/cts/flim_engine.def
CHECK_CTS_GUIDES    ?= $(CHECK_LAYOUT)/cts/flim_engine.guide
CHECK_ROUTED_DEF    ?= $(CHECK_LAYOUT)/final/flim_engine.def
CHECK_SYNTH_NETLIST ?= $(CHECK_LAYOUT)/synth/flim_engine.v
CHECK_SYNTH_REPORT  ?= $(CHECK_LAYOUT)/synth/report.txt
CHECK_FINAL_NETLIST ?= $(CHECK_LAYOUT)/final/flim_engine.v
CHECK_SCAN_NETLIST  ?= $(CHECK_FINAL_NETLIST)
CHECK_SPEF_DIR      ?= $(CHECK_LAYOUT)/signoff/parasitics
CHECK_SPEF_SLOW     ?= $(CHECK_SPEF_DIR)/slow_1p08V_125C.spef
CHECK_SPEF_FAST     ?= $(CHECK_SPEF_DIR)/fast_1p32V_m40C.spef
CHECK_SETTINGS      ?= flow/settings.mk
CHECK_SDC           ?= constraints/func.sdc
TRUNK_REPORT        ?= $(CHECK_LAYOUT)/reports/trunks.txt

RTL_SOURCES  ?= $(wildcard rtl/*.sv)
SIM_MODELS   ?= tb/models/$(CHECK_SRAM).sv tb/models/sg13g2_slgcp_1.sv

# The kit's cell models for netlists (they include the clock gate), and the
# SRAM's behavioural model
CHECK_CELL_MODELS ?= $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_MODEL  ?= tb/models/$(CHECK_SRAM).sv

.PHONY: checks check-floorplan trunk-report clock-report gating-share scan-flush reset-xcheck crossbar-order check-selftest

checks: check-floorplan trunk-report clock-report gating-share scan-flush reset-xcheck crossbar-order

# Placed layout against the floorplan and scan targets
# A reference DEF holds the outline, SRAM keep-out and pins to that layout's
CHECK_FLOORPLAN_REFERENCE ?=

check-floorplan:
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(CHECK_PLACED_DEF) $(CHECK_LEF_ARGS) \
	  --settings $(CHECK_SETTINGS) --synth-report $(CHECK_SYNTH_REPORT) --sram $(CHECK_SRAM)$(if $(CHECK_FLOORPLAN_REFERENCE), \
	  --reference $(CHECK_FLOORPLAN_REFERENCE))$(if $(strip $(CHECK_FLOORPLAN_ARGS)), $(CHECK_FLOORPLAN_ARGS))

# Trunk layers and widths on the routed layout
trunk-report:
	@mkdir -p $(dir $(TRUNK_REPORT))
	$(CHECK_PYTHON) scripts/trunk_report.py --def $(CHECK_ROUTED_DEF) $(CHECK_LEF_ARGS) --report $(TRUNK_REPORT)

# Skew and insertion delay at both corners, one corner a session
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@CLOCK_CORNER=slow SIGNOFF_ROLE=slow CLOCK_NETLIST=$(CHECK_FINAL_NETLIST) CLOCK_SDC=$(CHECK_SDC) \
	  CLOCK_SPEF=$(CHECK_SPEF_SLOW) CLOCK_LIBS="$(CHECK_CELL_SLOW) $(CHECK_SRAM_SLOW)" \
	  $(call pnr_session,$(CHECK_THREADS),scripts/clock_report.tcl) > $(CHECKS_DIR)/clock/slow.log 2>&1; \
	  slow=$$?; grep '^clock_report' $(CHECKS_DIR)/clock/slow.log; \
	CLOCK_CORNER=fast SIGNOFF_ROLE=fast CLOCK_NETLIST=$(CHECK_FINAL_NETLIST) CLOCK_SDC=$(CHECK_SDC) \
	  CLOCK_SPEF=$(CHECK_SPEF_FAST) CLOCK_LIBS="$(CHECK_CELL_FAST) $(CHECK_SRAM_FAST)" \
	  $(call pnr_session,$(CHECK_THREADS),scripts/clock_report.tcl) > $(CHECKS_DIR)/clock/fast.log 2>&1; \
	  fast=$$?; grep '^clock_report' $(CHECKS_DIR)/clock/fast.log; \
	test $$slow -eq 0 -a $$fast -eq 0

# Share of flops behind a clock gate in the synthesized netlist
gating-share:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/gating_share.py --netlist $(CHECK_SYNTH_NETLIST) \
	  --liberty $(CHECK_CELL_SLOW) --report $(CHECKS_DIR)/gating_share.txt

# Scan shift through every chain of the stitched netlist
SCAN_DIR ?= $(CHECKS_DIR)/scan_flush

define scan_flush_run
	@mkdir -p $(2)
	$(CHECK_PYTHON) scripts/scan_flush/chains.py --netlist $(1) --output $(2)/chains.svh
	@printf '%s\n' +incdir+$(2) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) $(1) scripts/scan_flush/tb_scan_flush.sv \
	  > $(2)/files.f
	@$(call sim_netlist_run,$(2)/files.f,tb_scan_flush,1) > $(2)/run.log 2>&1; status=$$?; grep '^scan_flush' $(2)/run.log; \
	  grep -q '^scan_flush: PASS' $(2)/run.log && test $$status -eq 0
endef

scan-flush: $(CHECK_SCAN_NETLIST)
	$(call scan_flush_run,$(CHECK_SCAN_NETLIST),$(SCAN_DIR))

# Four-state reset run of the RTL
XCHECK_DIR ?= $(CHECKS_DIR)/reset_xcheck
XCHECK_SEED ?= 1

define reset_xcheck_run
	@mkdir -p $(2)
	@printf '%s\n' $(1) scripts/reset_xcheck/tb_reset_xcheck.sv > $(2)/files.f
	@$(call sim_run,$(2)/files.f,tb_reset_xcheck,$(XCHECK_SEED)) > $(2)/sim.log 2>&1; status=$$?; \
	  grep 'reset_xcheck' $(2)/sim.log | head -20; \
	  grep -q 'reset_xcheck: PASS' $(2)/sim.log && test $$status -eq 0
endef

reset-xcheck:
	$(call reset_xcheck_run,$(RTL_SOURCES) $(SIM_MODELS),$(XCHECK_DIR))

# Grant order of every bank arbiter, read by name inside the RTL
# The sign-off runs of the testbench may not reach inside the design, so
# this check runs the testbench once more on the RTL with it compiled in.
CROSSBAR_ORDER_DIR ?= $(CHECKS_DIR)/crossbar_order

crossbar-order:
	@rm -rf $(CROSSBAR_ORDER_DIR); mkdir -p $(CROSSBAR_ORDER_DIR)
	@$(call bench_variant_run,CROSSBAR_ORDER_CHECK,,$(CROSSBAR_ORDER_DIR))
	@for log in $(CROSSBAR_ORDER_DIR)/run*.log; do \
	  grep -q 'crossbar order check on' $$log || { echo "crossbar_order: FAIL the check was not compiled into $$log"; exit 1; }; \
	done
	@echo "crossbar_order: PASS every run checked each bank arbiter's grants"

# Each check must fail on its bad input
SELFTEST_DIR ?= $(CHECKS_DIR)/selftest

define expect_failure
	@echo "selftest: $(1)"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  cat $(SELFTEST_DIR)/$(1).log; echo "selftest: FAIL $(1) passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' $(SELFTEST_DIR)/$(1).log || \
	  (cat $(SELFTEST_DIR)/$(1).log; echo "selftest: FAIL $(1) failed, but not on '$(3)'"; exit 1)
	@grep -- '$(3)' $(SELFTEST_DIR)/$(1).log | head -3
endef

check-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,check-floorplan,check-floorplan-case,FAIL keep-out cells)
	$(call expect_failure,trunk-report,trunk-report-case,FAIL via on Metal3/Metal4)
	$(call expect_failure,trunk-report-gate,trunk-report-gate-case,core_gate_feed .*FAIL Metal2 wire)
	$(call expect_failure,clock-report,clock-report-case,core_clk skew)
	$(call expect_failure,gating-share,gating-share-case,ungated count)
	$(call expect_failure,scan-flush,scan-flush-case,scan_flush: FAIL)
	$(call expect_failure,reset-xcheck,reset-xcheck-case,unknown control output)
	$(call expect_failure,crossbar-order,crossbar-order-case,arbiter: requests)
	$(call expect_failure,handoff-lef,handoff-lef-case,FAIL pin layers and positions)
	$(call expect_failure,handoff-liberty,handoff-liberty-case,FAIL slow: 5 port times differ)
	$(call expect_failure,handoff-sdc,handoff-sdc-case,FAIL data_out setup)
	@echo "selftest: PASS every check failed on its bad input"

.PHONY: check-floorplan-case trunk-report-case trunk-report-gate-case crossbar-order-case clock-report-case gating-share-case scan-flush-case reset-xcheck-case

check-floorplan-case:
	$(CHECK_PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/bad.def $(CHECK_LEF_ARGS) \
	  --settings tests/cases/floorplan/settings.mk --floorplan-record tests/cases/floorplan/plan.tcl

trunk-report-case:
	$(CHECK_PYTHON) scripts/trunk_report.py --def tests/cases/trunk/metal3.def $(CHECK_LEF_ARGS) \
	  --report $(SELFTEST_DIR)/trunks.txt

trunk-report-gate-case:
	$(CHECK_PYTHON) scripts/trunk_report.py --def tests/cases/trunk/gate_fed.def $(CHECK_LEF_ARGS) \
	  --report $(SELFTEST_DIR)/trunks_gate.txt

clock-report-case:
	@CLOCK_CORNER=slow CLOCK_TOP=skewed CLOCK_SRAM_PINS=0 CLOCK_NETLIST=tests/cases/clock/skewed.v \
	  CLOCK_SDC=tests/cases/clock/skewed.sdc CLOCK_LIBS="$(CHECK_CELL_SLOW)" \
	  $(call pnr_session,$(CHECK_THREADS),scripts/clock_report.tcl)

gating-share-case:
	$(CHECK_PYTHON) scripts/gating_share.py --netlist tests/cases/gating/ungated.v --top ungated \
	  --liberty $(CHECK_CELL_SLOW)

scan-flush-case:
	$(call scan_flush_run,tests/cases/scan_flush/gate_closed.v,$(SELFTEST_DIR)/scan_flush)

reset-xcheck-case:
	$(call reset_xcheck_run,tests/cases/reset_xcheck/flim_engine.sv,$(SELFTEST_DIR)/reset_xcheck)

.PHONY: handoff-lef-case handoff-liberty-case handoff-sdc-case

handoff-lef-case:
	$(CHECK_PYTHON) scripts/handoff_lef.py --lef tests/cases/handoff/moved_pin.lef --def tests/cases/handoff/pins.def \
	  --tech-lef $(firstword $(CHECK_LEFS)) --report $(SELFTEST_DIR)/handoff_lef.txt

handoff-liberty-case:
	$(CHECK_PYTHON) scripts/handoff_liberty.py --corner slow --role slow --view tests/cases/handoff/wrong_view.lib \
	  --netlist tests/cases/handoff/register.v --spef tests/cases/handoff/register.spef --top register \
	  --libs $(CHECK_CELL_SLOW) --grade constraints/grade/long_life.tcl --port clk:data_in --port clk:data_out \
	  --case-zero '' --block-timer $(HANDOFF_STA) --view-timer $(HANDOFF_STA) --out $(SELFTEST_DIR)/handoff_liberty

handoff-sdc-case:
	$(CHECK_PYTHON) scripts/handoff_sdc.py check --mode func --corner slow --kit-corner slow_1p08V_125C --role slow \
	  --sdc tests/cases/handoff/register.sdc --written tests/cases/handoff/register_written.sdc \
	  --netlist tests/cases/handoff/register.v --spef tests/cases/handoff/register.spef --top register \
	  --libs $(CHECK_CELL_SLOW) --lefs "$(CHECK_LEFS)" --timer "$(HANDOFF_SDC_TIMER)" --port data_in --port data_out \
	  --work $(SELFTEST_DIR)/handoff_sdc --report $(SELFTEST_DIR)/handoff_sdc.txt

crossbar-order-case:
	@rm -rf $(SELFTEST_DIR)/crossbar; mkdir -p $(SELFTEST_DIR)/crossbar
	sed "s/(request != 8'h00) && (limit/1'b0 && (limit/" rtl/rr_arbiter.sv > $(SELFTEST_DIR)/crossbar/rr_arbiter.sv
	grep -q "pointer_step = 1'b0" $(SELFTEST_DIR)/crossbar/rr_arbiter.sv
	@$(call bench_variant_run,CROSSBAR_ORDER_CHECK,rtl/rr_arbiter.sv=$(SELFTEST_DIR)/crossbar/rr_arbiter.sv,$(SELFTEST_DIR)/crossbar); \
	  status=$$?; grep -h 'arbiter: requests' $(SELFTEST_DIR)/crossbar/run*.log | head -3; exit $$status
