# Hold margin trace of a routed build and its hold cells against a reference

HOLD_TRACE_BUILD     ?= build/flim_engine-125mhz
HOLD_TRACE_PERIOD    ?= 8.0
HOLD_TRACE_DIR       ?= $(HOLD_TRACE_BUILD)/hold_trace
HOLD_TRACE_SIGNOFF   ?= $(HOLD_TRACE_BUILD)/signoff
HOLD_TRACE_THREADS   ?= 4
HOLD_TRACE_COUNT     ?= 20
HOLD_TRACE_PYTHON    ?= python3

# Release 1.1, whose hold cells the build's are held against, at its own
# period (empty keeps the constraints' 8.695 ns)
HOLD_TRACE_REFERENCE        ?= build/flim_engine-mem_test
HOLD_TRACE_REFERENCE_PERIOD ?=

# Saved stages of each release in order, for the stage that placed each
# hold cell. Release 1.1 is an ECO of release 1.0's routed layout.
HOLD_TRACE_BUILD_STAGES     ?= $(foreach stage,cts route eco final,$(HOLD_TRACE_BUILD)/$(stage)/$(DESIGN_NAME).def)
HOLD_TRACE_REFERENCE_STAGES ?= $(foreach stage,cts route eco,build/$(DESIGN_NAME)/$(stage)/$(DESIGN_NAME).def) \
  $(foreach stage,route final,$(HOLD_TRACE_REFERENCE)/$(stage)/$(DESIGN_NAME).def)

# Sign-off's timer, Liberty files and corners, as the path group report reads them
HOLD_TRACE_STA       ?= openroad -no_init -no_splash -threads $(HOLD_TRACE_THREADS) -exit
HOLD_TRACE_LEFS      ?= $(PATH_GROUPS_LEFS)
HOLD_TRACE_SLOW_LIBS ?= $(PATH_GROUPS_SLOW_LIBS)
HOLD_TRACE_FAST_LIBS ?= $(PATH_GROUPS_FAST_LIBS)
HOLD_TRACE_SLOW      ?= $(PATH_GROUPS_SLOW)
HOLD_TRACE_FAST      ?= $(PATH_GROUPS_FAST)
HOLD_TRACE_NOMINAL   ?= typ_1p20V_25C
HOLD_TRACE_SIGNOFF_SLOW_SPEF = $(HOLD_TRACE_SIGNOFF)/parasitics/$(HOLD_TRACE_SLOW).spef
HOLD_TRACE_SIGNOFF_FAST_SPEF = $(HOLD_TRACE_SIGNOFF)/parasitics/$(HOLD_TRACE_FAST).spef
HOLD_TRACE_SIGNOFF_NOMINAL_SPEF = $(HOLD_TRACE_SIGNOFF)/parasitics/$(HOLD_TRACE_NOMINAL).spef
HOLD_TRACE_SIGNOFF_SLOW_TSV  = $(HOLD_TRACE_SIGNOFF)/timing/func/$(HOLD_TRACE_SLOW)/sta.tsv
HOLD_TRACE_SIGNOFF_FAST_TSV  = $(HOLD_TRACE_SIGNOFF)/timing/func/$(HOLD_TRACE_FAST)/sta.tsv

HOLD_TRACE_FINAL_SPEFS = HOLD_TRACE_SPEF_SLOW=$(HOLD_TRACE_SIGNOFF_SLOW_SPEF) \
  HOLD_TRACE_SPEF_FAST=$(HOLD_TRACE_SIGNOFF_FAST_SPEF)

# One timing session: point, settings, timer that runs a script to its end
define hold_trace_session
	@echo "hold_trace: session $(1)"
	@CORE_PERIOD_NS=$(HOLD_TRACE_PERIOD) FLOW_THREADS=$(HOLD_TRACE_THREADS) STAGE_EXTRA_TCL= \
	  HOLD_TRACE_POINT=$(1) HOLD_TRACE_OUT=$(HOLD_TRACE_DIR)/$(1).tsv HOLD_TRACE_WORST=$(HOLD_TRACE_COUNT) \
	  HOLD_TRACE_ENDS=$(HOLD_TRACE_DIR)/ends.txt $(2) \
	  $(3) scripts/hold_trace.tcl > $(HOLD_TRACE_DIR)/$(1).log 2>&1 \
	  || { grep -h '^hold_trace: FAIL' $(HOLD_TRACE_DIR)/$(1).log || tail -n 20 $(HOLD_TRACE_DIR)/$(1).log; exit 1; }
	@grep -h '^$(1): .*corner\|^hold_trace: .* hold cells traced' $(HOLD_TRACE_DIR)/$(1).log
endef

# The build's stages run again from its own databases, each with this
# script as its extra script, which writes the points inside the stage. Each
# must give the build's own layout again.
HOLD_TRACE_STAGE_SETTINGS ?= $(GRADE_FLOW_SETTINGS)
HOLD_TRACE_STAGE_TCL      ?= grade125/stages.tcl

define hold_trace_stage
	@echo "hold_trace: stage $(1) again from $(2)"
	@mkdir -p $(HOLD_TRACE_DIR)/stages/$(1)
	@env $(HOLD_TRACE_STAGE_SETTINGS) STAGE_EXTRA_TCL=scripts/hold_trace.tcl HOLD_TRACE_STAGE_TCL=$(HOLD_TRACE_STAGE_TCL) \
	  HOLD_TRACE_IN_STAGE=1 HOLD_TRACE_DIR=$(HOLD_TRACE_DIR) HOLD_TRACE_ENDS=$(HOLD_TRACE_DIR)/ends.txt \
	  HOLD_TRACE_WORST=$(HOLD_TRACE_COUNT) FLOW_THREADS=$(HOLD_TRACE_THREADS) STAGE_DIR=$(HOLD_TRACE_DIR)/stages/$(1) \
	  $(3)=$(2) $(call pnr_script,flow/$(1).tcl) > $(HOLD_TRACE_DIR)/stages/$(1)/$(1).log 2>&1 \
	  || { grep -h '^hold_trace: FAIL' $(HOLD_TRACE_DIR)/stages/$(1)/$(1).log || tail -n 20 $(HOLD_TRACE_DIR)/stages/$(1)/$(1).log; exit 1; }
	@$(HOLD_TRACE_PYTHON) scripts/hold_trace.py same-layout --build-def $(HOLD_TRACE_BUILD)/$(1)/$(DESIGN_NAME).def \
	  --rerun-def $(HOLD_TRACE_DIR)/stages/$(1)/$(DESIGN_NAME).def
	@grep -h '^[a-z_]*: .*corner setup WNS' $(HOLD_TRACE_DIR)/stages/$(1)/$(1).log
endef

.PHONY: hold-trace hold-trace-sessions hold-trace-stages

hold-trace: hold-trace-sessions hold-trace-stages
	$(HOLD_TRACE_PYTHON) scripts/hold_trace.py tables --dir $(HOLD_TRACE_DIR) \
	  --signoff-slow $(HOLD_TRACE_SIGNOFF_SLOW_TSV) --signoff-fast $(HOLD_TRACE_SIGNOFF_FAST_TSV) \
	  --build-def $(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).def \
	  --reference-def $(HOLD_TRACE_REFERENCE)/final/$(DESIGN_NAME).def \
	  --build $(HOLD_TRACE_BUILD) \
	  --build-stages $(HOLD_TRACE_BUILD_STAGES) --reference-stages $(HOLD_TRACE_REFERENCE_STAGES) \
	  --count $(HOLD_TRACE_COUNT) --output $(HOLD_TRACE_DIR)/hold_trace.txt

$(HOLD_TRACE_DIR)/ends.txt: FORCE
	@mkdir -p $(HOLD_TRACE_DIR)
	$(HOLD_TRACE_PYTHON) scripts/hold_trace.py ends --signoff-slow $(HOLD_TRACE_SIGNOFF_SLOW_TSV) \
	  --signoff-fast $(HOLD_TRACE_SIGNOFF_FAST_TSV) --count $(HOLD_TRACE_COUNT) --output $@

hold-trace-stages: $(HOLD_TRACE_DIR)/ends.txt
	$(call hold_trace_stage,cts,$(HOLD_TRACE_BUILD)/place/$(DESIGN_NAME).odb,PLACED_ODB)
	$(call hold_trace_stage,route,$(HOLD_TRACE_BUILD)/cts/$(DESIGN_NAME).odb,CTS_ODB)
	$(call hold_trace_stage,eco,$(HOLD_TRACE_BUILD)/route/$(DESIGN_NAME).odb,ROUTED_ODB)

hold-trace-sessions: $(HOLD_TRACE_DIR)/ends.txt
	@$(call hold_trace_session,cts,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/cts/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=placement,$(PNR_EXIT))
	@$(call hold_trace_session,global_route,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/cts/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=global_routing,$(PNR_EXIT))
	@$(call hold_trace_session,global_route_repair,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/route/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=global_routing,$(PNR_EXIT))
	@$(call hold_trace_session,eco_before,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/route/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=extraction,$(PNR_EXIT))
	@$(call hold_trace_session,eco_after,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/eco/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=extraction,$(PNR_EXIT))
	@$(call hold_trace_session,final,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=spef HOLD_TRACE_SPEF=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).spef HOLD_TRACE_CELLS=1 \
	  HOLD_TRACE_ALL=1,$(PNR_EXIT))
	@$(call hold_trace_session,final_signoff_nominal,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=spef HOLD_TRACE_SPEF=$(HOLD_TRACE_SIGNOFF_NOMINAL_SPEF),$(PNR_EXIT))
	@$(call hold_trace_session,final_signoff_spef,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=spef $(HOLD_TRACE_FINAL_SPEFS),$(PNR_EXIT))
	@$(call hold_trace_session,final_signoff_libs,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=spef $(HOLD_TRACE_FINAL_SPEFS) \
	  SLOW_LIBS="$(HOLD_TRACE_SLOW_LIBS)" FAST_LIBS="$(HOLD_TRACE_FAST_LIBS)",$(PNR_EXIT))
	@$(call hold_trace_session,signoff_fast,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_SETUP=signoff HOLD_TRACE_CORNER=fast HOLD_TRACE_PARASITICS=spef \
	  HOLD_TRACE_SPEF=$(HOLD_TRACE_SIGNOFF_FAST_SPEF) HOLD_TRACE_LEFS="$(HOLD_TRACE_LEFS)" \
	  HOLD_TRACE_LIBS="$(HOLD_TRACE_FAST_LIBS)",$(PNR_EXIT))
	@$(call hold_trace_session,signoff_slow,HOLD_TRACE_ODB=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_SETUP=signoff HOLD_TRACE_CORNER=slow HOLD_TRACE_PARASITICS=spef \
	  HOLD_TRACE_SPEF=$(HOLD_TRACE_SIGNOFF_SLOW_SPEF) HOLD_TRACE_LEFS="$(HOLD_TRACE_LEFS)" \
	  HOLD_TRACE_LIBS="$(HOLD_TRACE_SLOW_LIBS)",$(PNR_EXIT))
	$(call hold_trace_session,sta_final,HOLD_TRACE_DEF=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).def \
	  HOLD_TRACE_PARASITICS=spef HOLD_TRACE_SPEF=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).spef,$(HOLD_TRACE_STA))
	$(call hold_trace_session,sta_signoff_fast,HOLD_TRACE_DEF=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).def \
	  HOLD_TRACE_SETUP=signoff HOLD_TRACE_CORNER=fast HOLD_TRACE_PARASITICS=spef \
	  HOLD_TRACE_SPEF=$(HOLD_TRACE_SIGNOFF_FAST_SPEF) HOLD_TRACE_LEFS="$(HOLD_TRACE_LEFS)" \
	  HOLD_TRACE_LIBS="$(HOLD_TRACE_FAST_LIBS)",$(HOLD_TRACE_STA))
	$(call hold_trace_session,sta_signoff_slow,HOLD_TRACE_DEF=$(HOLD_TRACE_BUILD)/final/$(DESIGN_NAME).def \
	  HOLD_TRACE_SETUP=signoff HOLD_TRACE_CORNER=slow HOLD_TRACE_PARASITICS=spef \
	  HOLD_TRACE_SPEF=$(HOLD_TRACE_SIGNOFF_SLOW_SPEF) HOLD_TRACE_LEFS="$(HOLD_TRACE_LEFS)" \
	  HOLD_TRACE_LIBS="$(HOLD_TRACE_SLOW_LIBS)",$(HOLD_TRACE_STA))
	@$(call hold_trace_session,reference,HOLD_TRACE_ODB=$(HOLD_TRACE_REFERENCE)/final/$(DESIGN_NAME).odb \
	  HOLD_TRACE_PARASITICS=spef HOLD_TRACE_SPEF=$(HOLD_TRACE_REFERENCE)/final/$(DESIGN_NAME).spef \
	  HOLD_TRACE_CELLS=1 HOLD_TRACE_ENDS= CORE_PERIOD_NS=$(HOLD_TRACE_REFERENCE_PERIOD),$(PNR_EXIT))
