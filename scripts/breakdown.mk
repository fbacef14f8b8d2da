# Cells that layout adds, by stage and cause

BREAKDOWN_BUILD     ?= build/$(TOP)-125mhz
BREAKDOWN_DIR       ?= $(BREAKDOWN_BUILD)/breakdown
BREAKDOWN_TITLE     ?= $(notdir $(BREAKDOWN_BUILD))
BREAKDOWN_PYTHON    ?= python3
BREAKDOWN_THREADS   ?= 4

# Timing of the repair cells on sign-off's parasitics; 0 counts cells only,
# as for a layout without a sign-off run
BREAKDOWN_TIMING    ?= 1
BREAKDOWN_PERIOD_NS ?= 8.0
BREAKDOWN_SPEF      ?= $(BREAKDOWN_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
# The flow's Liberty files by default. Sign-off times with the flow
# platform's copies, which differ from the kit's and give logic paths more
# slack, so either can be named here.
BREAKDOWN_SLOW_LIBS ?= $(SLOW_LIBS)
BREAKDOWN_FAST_LIBS ?= $(FAST_LIBS)

# Stage databases in flow order, and the stage logs
BREAKDOWN_NETLIST  = $(BREAKDOWN_BUILD)/synth/$(TOP).v
BREAKDOWN_GLOBAL   = $(BREAKDOWN_DIR)/place_global.def
BREAKDOWN_STAGES   = floorplan=$(BREAKDOWN_BUILD)/floorplan/$(TOP).def place_global=$(BREAKDOWN_GLOBAL) \
                     $(foreach stage,place cts route eco final,$(stage)=$(BREAKDOWN_BUILD)/$(stage)/$(TOP).def)
BREAKDOWN_LOGS     = $(foreach stage,place cts route eco,$(stage)=$(BREAKDOWN_BUILD)/$(stage)/$(stage).log)
BREAKDOWN_INPUTS   = $(BREAKDOWN_NETLIST) $(BREAKDOWN_BUILD)/place/$(TOP)_global.odb \
                     $(filter-out $(BREAKDOWN_GLOBAL),$(foreach item,$(BREAKDOWN_STAGES) $(BREAKDOWN_LOGS),$(lastword $(subst =, ,$(item)))))
BREAKDOWN_TIMING_INPUTS = $(BREAKDOWN_BUILD)/final/$(TOP).odb $(BREAKDOWN_SPEF) $(SDC_FILE)

BREAKDOWN_ARGS = --title "$(BREAKDOWN_TITLE)" --netlist $(BREAKDOWN_NETLIST) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
  $(foreach item,$(BREAKDOWN_STAGES),--stage $(item)) $(foreach item,$(BREAKDOWN_LOGS),--log $(item))

.PHONY: cell-breakdown

# The breakdown reads saved stages and never builds them, so its inputs are
# checked in the recipe rather than named as prerequisites, which would let
# make rebuild a layout through the flow's own rules.
cell-breakdown:
	@for file in $(BREAKDOWN_INPUTS) $(if $(filter 1,$(BREAKDOWN_TIMING)),$(BREAKDOWN_TIMING_INPUTS)); do \
	  test -s $$file || { echo "cell_breakdown: FAIL no file $$file"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_DIR)
	@rm -f $(BREAKDOWN_DIR)/breakdown.txt $(BREAKDOWN_DIR)/cell_paths.tsv $(BREAKDOWN_DIR)/repair_paths.tsv

	@# Write the global placement's database as DEF
	@echo "cell_breakdown: writing $(BREAKDOWN_GLOBAL)"
	@printf 'read_db %s\nwrite_def %s\n' $(BREAKDOWN_BUILD)/place/$(TOP)_global.odb $(BREAKDOWN_GLOBAL) \
	  > $(BREAKDOWN_DIR)/write_global_def.tcl
	@$(call pnr_script,$(BREAKDOWN_DIR)/write_global_def.tcl) > $(BREAKDOWN_DIR)/write_global_def.log 2>&1 \
	  && test -s $(BREAKDOWN_GLOBAL) || { tail -n 5 $(BREAKDOWN_DIR)/write_global_def.log; exit 1; }

	@# Count the cells of every stage and list the repair cells that remain
	$(BREAKDOWN_PYTHON) scripts/cell_breakdown.py $(BREAKDOWN_ARGS) --output $(BREAKDOWN_DIR)/counts.txt \
	  --repair-list $(BREAKDOWN_DIR)/repair_cells.txt --cells $(BREAKDOWN_DIR)/cells.tsv
ifeq ($(BREAKDOWN_TIMING),1)

	@# Time the repair cells at the slow corner, then add their slack to the counts
	@echo "cell_breakdown: timing the repair cells, log in $(BREAKDOWN_DIR)/cell_paths.log"
	@BREAKDOWN_ODB=$(BREAKDOWN_BUILD)/final/$(TOP).odb BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) \
	  BREAKDOWN_CELLS=$(BREAKDOWN_DIR)/repair_cells.txt BREAKDOWN_PATHS=$(BREAKDOWN_DIR)/cell_paths.tsv \
	  SLOW_LIBS="$(BREAKDOWN_SLOW_LIBS)" FAST_LIBS="$(BREAKDOWN_FAST_LIBS)" \
	  CORE_PERIOD_NS=$(BREAKDOWN_PERIOD_NS) FLOW_THREADS=$(BREAKDOWN_THREADS) \
	  $(call pnr_script,scripts/cell_paths.tcl) > $(BREAKDOWN_DIR)/cell_paths.log 2>&1; status=$$?; \
	  grep '^cell_paths' $(BREAKDOWN_DIR)/cell_paths.log; \
	  test $$status -eq 0 && grep -q '^end$$' $(BREAKDOWN_DIR)/cell_paths.tsv \
	  || { tail -n 5 $(BREAKDOWN_DIR)/cell_paths.log; rm -f $(BREAKDOWN_DIR)/cell_paths.tsv; exit 1; }
	$(BREAKDOWN_PYTHON) scripts/cell_breakdown.py $(BREAKDOWN_ARGS) --paths $(BREAKDOWN_DIR)/cell_paths.tsv \
	  --repair-paths $(BREAKDOWN_DIR)/repair_paths.tsv --output $(BREAKDOWN_DIR)/breakdown.txt
else
	cp $(BREAKDOWN_DIR)/counts.txt $(BREAKDOWN_DIR)/breakdown.txt
endif
