# Power windows of the workload and the memory test, and their power runs

ifeq ($(origin sim_run),undefined)
include tools/tools.mk
endif

POWER_WINDOWS_DIR    ?= build/power_windows
POWER_WINDOWS_PYTHON ?= python3

# Designs whose testbench runs: release 1.0, and the patched copies of
# release 1.1 and of the 125 MHz grade, whose function release 1.3 shares
TRAFFIC_DESIGN_1_0    ?= design.json
TRAFFIC_DESIGN_1_1    ?= build/flim_engine-mem_test/design.json
TRAFFIC_DESIGN_125MHZ ?= build/flim_engine-125mhz/design.json
TRAFFIC_RUN           ?= test=workload,seed=1

# The simulator runs the testbench with the window observer bound into it
TRAFFIC_SIMULATE = $(call sim_run,@FILES@,@TOP@,$(SIM_SEED))

traffic_window = $(POWER_WINDOWS_PYTHON) scripts/traffic_window.py --simulate '$(TRAFFIC_SIMULATE)'

# Sign-off configurations that the window run writes
TRAFFIC_CONFIG_1_0 ?= signoff/flim_engine-traffic.toml
TRAFFIC_CONFIG_1_1 ?= signoff/flim_engine-mem_test-traffic.toml
TRAFFIC_CONFIG_125MHZ ?= signoff/flim_engine-125mhz-traffic.toml
TRAFFIC_CONFIG_125MHZ_AREA ?= signoff/flim_engine-125mhz-area-traffic.toml
TRAFFIC_CONFIG_125MHZ_COMPACT ?= signoff/flim_engine-125mhz-compact-traffic.toml

# Output folders of the two power runs
TRAFFIC_POWER_1_0 ?= build/power_traffic_1_0
TRAFFIC_POWER_1_1 ?= build/power_traffic_1_1

# SRAM energies at sign-off's power corner, the typical one
SRAM_POWER_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: traffic-windows memory-test-windows sram-power power-traffic-1.0 power-traffic-1.1

# Sustained traffic of the workload in each release, and its configurations
traffic-windows: eco-source grade-source
	@$(traffic_window) --design $(TRAFFIC_DESIGN_1_0) --run $(TRAFFIC_RUN) --traffic \
	  --out $(POWER_WINDOWS_DIR)/workload_1_0 \
	  --config $(TRAFFIC_CONFIG_1_0) --config-name flim_engine-traffic \
	  --config-include signoff/flim_engine.toml
	@$(traffic_window) --design $(TRAFFIC_DESIGN_1_1) --run $(TRAFFIC_RUN) --traffic \
	  --out $(POWER_WINDOWS_DIR)/workload_1_1 \
	  --config $(TRAFFIC_CONFIG_1_1) --config-name flim_engine-mem_test-traffic \
	  --config-include signoff/flim_engine.limits.toml --config-include signoff/flim_engine.sources.toml \
	  --config-include signoff/flim_engine-mem_test.frozen.toml \
	  --config-include signoff/flim_engine-mem_test.common.toml \
	  --config-design '$$eco/design.json' --config-patience 3
	@$(traffic_window) --design $(TRAFFIC_DESIGN_125MHZ) --run $(TRAFFIC_RUN) --traffic \
	  --out $(POWER_WINDOWS_DIR)/workload_125mhz \
	  --config $(TRAFFIC_CONFIG_125MHZ) --config-name flim_engine-125mhz-traffic \
	  --config-include signoff/flim_engine-125mhz.limits.toml --config-include signoff/flim_engine.sources.toml \
	  --config-include signoff/flim_engine-125mhz.common.toml --config-include signoff/flim_engine-125mhz.vars.toml \
	  --config-design '$$grade/design.json' --config-patience 3
	@$(traffic_window) --design $(TRAFFIC_DESIGN_125MHZ) --run $(TRAFFIC_RUN) --traffic \
	  --out $(POWER_WINDOWS_DIR)/workload_125mhz_area \
	  --config $(TRAFFIC_CONFIG_125MHZ_AREA) --config-name flim_engine-125mhz-area-traffic \
	  --config-include signoff/flim_engine-125mhz-area.limits.toml --config-include signoff/flim_engine.sources.toml \
	  --config-include signoff/flim_engine-125mhz.common.toml --config-include signoff/flim_engine-125mhz-area.vars.toml \
	  --config-design '$$grade/design.json' --config-patience 3
	@$(traffic_window) --design $(TRAFFIC_DESIGN_125MHZ) --run $(TRAFFIC_RUN) --traffic \
	  --out $(POWER_WINDOWS_DIR)/workload_125mhz_compact \
	  --config $(TRAFFIC_CONFIG_125MHZ_COMPACT) --config-name flim_engine-125mhz-compact-traffic \
	  --config-include signoff/flim_engine-125mhz-compact.limits.toml \
	  --config-include signoff/flim_engine-125mhz-compact.sources.toml \
	  --config-include signoff/flim_engine-125mhz.common.toml --config-include signoff/flim_engine-125mhz-compact.vars.toml \
	  --config-design '$$grade/design.json' --config-patience 3

# One whole memory test, the window of the sign-off runs of release 1.1 and the grade
memory-test-windows: eco-source grade-source
	@$(traffic_window) --design $(TRAFFIC_DESIGN_1_1) --from-config signoff/flim_engine-mem_test.toml \
	  --out $(POWER_WINDOWS_DIR)/mem_test_1_1
	@$(traffic_window) --design $(TRAFFIC_DESIGN_125MHZ) --from-config signoff/flim_engine-125mhz-mem_test.toml \
	  --out $(POWER_WINDOWS_DIR)/mem_test_125mhz

# Sign-off's macro power beside each window: the power runs' reports where
# they exist, and run e2's figures of release 1.1 over the memory test and
# the whole workload
SRAM_POWER_SIGNOFF ?= mem_test_1_1/mem_test_from_ns..mem_test_to_ns=51.2 workload_1_1/whole=4.8 \
  $(if $(wildcard $(TRAFFIC_POWER_1_0)/report.json),workload_1_0/traffic=$(TRAFFIC_POWER_1_0)/report.json) \
  $(if $(wildcard $(TRAFFIC_POWER_1_1)/report.json),workload_1_1/traffic=$(TRAFFIC_POWER_1_1)/report.json)

# Expected SRAM power of every window from its access counts
sram-power: traffic-windows memory-test-windows
	$(POWER_WINDOWS_PYTHON) scripts/sram_power.py --liberty $(SRAM_POWER_LIB) \
	  $(foreach figure,$(SRAM_POWER_SIGNOFF),--signoff $(figure)) \
	  --windows $(POWER_WINDOWS_DIR)/workload_1_0/windows.json \
	  --windows $(POWER_WINDOWS_DIR)/workload_1_1/windows.json \
	  --windows $(POWER_WINDOWS_DIR)/mem_test_1_1/windows.json \
	  --windows $(POWER_WINDOWS_DIR)/workload_125mhz/windows.json \
	  --windows $(POWER_WINDOWS_DIR)/mem_test_125mhz/windows.json

# Power and static drop over the traffic window, one layout at a time
power-traffic-1.0:
	signoff run $(TRAFFIC_CONFIG_1_0) --only power,ir --out $(TRAFFIC_POWER_1_0)

power-traffic-1.1:
	signoff run $(TRAFFIC_CONFIG_1_1) --only power,ir --out $(TRAFFIC_POWER_1_1)
