# Layout stages

include flow/settings.mk

ifeq ($(origin GRADE_INPUTS),undefined)
include constraints/grade/grade.mk
endif

OPENROAD ?= openroad
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
ECO_DIR = $(FLOW_BUILD)/eco
FINAL_DIR = $(FLOW_BUILD)/final
VIEWS_DIR = $(FINAL_DIR)/views
KIT_COPY_DIR = $(FINAL_DIR)/kit
SOURCES_TOML = signoff/$(DESIGN_NAME).sources.toml

FLOORPLAN_ODB = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_ODB = $(PLACE_DIR)/$(DESIGN_NAME).odb
CTS_ODB = $(CTS_DIR)/$(DESIGN_NAME).odb
ROUTE_ODB = $(ROUTE_DIR)/$(DESIGN_NAME).odb
ECO_ODB = $(ECO_DIR)/$(DESIGN_NAME).odb
FINAL_ODB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN_NAME).spef
VIEW_LIBS_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# The core period that the constraints take, for every stage that reads them
SDC_SETTINGS = CORE_PERIOD_NS=$(CORE_PERIOD_NS)
KIT_SETTINGS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIBS) $(FAST_LIBS) $(LAYER_RC) $(DONT_USE_CELLS)
LAYER_SETTINGS = $(SIGNAL_LAYERS) $(TRUNK_LAYERS) $(LAYER_ADJUSTMENTS)
LIMIT_SETTINGS = $(SLEW_MARGIN) $(CAP_MARGIN)
CTS_SETTINGS = $(KIT_SETTINGS) $(LAYER_SETTINGS) $(LIMIT_SETTINGS) $(CTS_ARGS) $(CTS_SKEW_BOUND) $(CLOCK_ROOT_BUFFER) $(SRAM_CLOCK_BUFFER) \
  $(SRAM_CLOCK_LEAD) $(HOLD_MARGIN) $(CTS_HOLD_MARGIN) $(SETUP_MARGIN) $(MAX_UTILIZATION) $(SDC_SETTINGS) \
  $(SRAM_CLOCK_SCHEME) $(if $(filter lead,$(SRAM_CLOCK_SCHEME)),$(SRAM_CLOCK_OFFSET) $(SRAM_LEAD_PIN_BUFFER)) \
  $(SRAM_LEAD_BRANCH_BUFFER) $(SRAM_LEAD_LEAF_BUFFER) $(SRAM_CLOCK_LEAD_MAX) $(SRAM_LEAD_FANOUT_LIMIT) $(SRAM_LEAD_TARGET)
ROUTE_SETTINGS = $(KIT_SETTINGS) $(LAYER_SETTINGS) $(LIMIT_SETTINGS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(MAX_UTILIZATION) $(SDC_SETTINGS) \
  $(ANTENNA_DIODE) $(ANTENNA_MARGIN) $(ROUTE_SETUP_GATE) $(ROUTE_ITERATIONS) $(ROUTE_SEED) $(ROUTE_ROUNDS)
ECO_SETTINGS = $(ROUTE_SETTINGS) $(RCX_RULES) $(ECO_HOLD_MARGIN) $(ECO_ALWAYS_REPAIR)
FINAL_SETTINGS = $(KIT_SETTINGS) $(RCX_RULES) $(FILL_CELLS) $(SDC_SETTINGS)
# A build's own stage settings join every hash where it gives any
ifneq ($(strip $(STAGE_EXTRA_SETTINGS)),)
CTS_SETTINGS += $(STAGE_EXTRA_SETTINGS)
ROUTE_SETTINGS += $(STAGE_EXTRA_SETTINGS)
endif

# Run a layout stage with its input database, keeping its log
define run_stage
	@echo "$(1): log in $(2)/$(1).log"
	@start=$$(date +%s); \
	  STAGE_DIR=$(2) $(3) $(call pnr_script,flow/$(1).tcl) > $(2)/$(1).log 2>&1 \
	  || { tail -40 $(2)/$(1).log; exit 1; }; \
	  echo "$(1): wall $$(( $$(date +%s) - start )) s" >> $(2)/$(1).log
	@grep -h '^[a-z_]*: ' $(2)/$(1).log | grep -v '^[a-z_]*: log in' || true
endef

.PHONY: floorplan place cts route eco final views gds sources

floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB) $(PLACE_DIR)/layout.png
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB) $(FINAL_GDS) $(VIEW_LIBS_FILES) $(FINAL_DIR)/layout.png $(SOURCES_TOML)
views: $(VIEW_LIBS_FILES)
gds: $(FINAL_GDS)
sources: $(SOURCES_TOML)

# The floorplan is redone when the content of its inputs or settings changes
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) $(CORE_UTILIZATION) $(DIE_ASPECT) $(CORE_ROWS) $(CORE_MARGIN) $(KEEPOUT_HALO) $(KEEPOUT_SIZE) \
  $(MACRO_CHANNEL) $(MACRO_PAIR_GAP) $(CHANNEL_MOUTH_DEPTH) $(CELL_AREA_OVERRIDE) $(MACRO_ROW_HALO) \
  $(SOUTH_PIN_LAYER) $(SIDE_PIN_LAYER) $(CLOCK_PIN_LAYER) $(TRACK_PITCH_X) $(TRACK_PITCH_Y) \
  $(RAIL_WIDTH) $(M5_STRAP_WIDTH) $(M5_STRAP_OFFSET) $(M5_STRAP_PITCH) $(TM1_STRAP_WIDTH) $(TM1_STRAP_PITCH) $(TM1_STRAP_OFFSET)

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(LAYOUT_NETLIST)
	$(call input_hash,$(LAYOUT_NETLIST) scripts/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(FLOORPLAN_SETTINGS))

# Outline, macros, keep-out and pins from the netlist
$(FLOORPLAN_DIR)/plan.tcl: $(FLOORPLAN_DIR)/inputs.sha
	mkdir -p $(@D)
	python3 scripts/floorplan.py --netlist $(LAYOUT_NETLIST) --top $(DESIGN_NAME) \
	  --lef $(CELL_LEF) --macro-lef $(SRAM_LEF) --output $@ \
	  --utilization $(CORE_UTILIZATION) --aspect $(DIE_ASPECT) --rows $(CORE_ROWS) --core-margin $(CORE_MARGIN) \
	  --keepout-halo $(KEEPOUT_HALO)$(if $(strip $(KEEPOUT_SIZE)), --keepout-size $(KEEPOUT_SIZE)) --channel $(MACRO_CHANNEL) --pair-gap $(MACRO_PAIR_GAP) \
	  --mouth-depth $(CHANNEL_MOUTH_DEPTH) --cell-area $(CELL_AREA_OVERRIDE) \
	  --south-layer $(SOUTH_PIN_LAYER) --side-layer $(SIDE_PIN_LAYER) --clock-layer $(CLOCK_PIN_LAYER)

$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/plan.tcl
	@PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(call pnr_script,flow/floorplan.tcl) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || (tail -40 $(FLOORPLAN_DIR)/floorplan.log; exit 1)

# Placement is redone when the content of its inputs or settings changes
PLACE_SETTINGS = $(KIT_SETTINGS) $(SIGNAL_LAYERS) $(LAYER_ADJUSTMENTS) $(PLACE_DENSITY) $(SCAN_CORE_CHAINS) $(SCAN_BAND_HEIGHT) \
  $(SRAM_TIE_FANOUT) $(SRAM_TIE_SPAN) $(SRAM_TIE_GAP) $(SETUP_MARGIN) $(MAX_UTILIZATION) $(SDC_SETTINGS) \
  $(PLACE_REMOVE_BUFFERS) $(PLACE_KEEP_RESIZE) $(SCAN_GROUP_BY_GATE) $(STAGE_EXTRA_SETTINGS)

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_ODB)
	$(call input_hash,$(FLOORPLAN_ODB) $(SDC_FILE) flow/place.tcl flow/scan.tcl flow/ties.tcl flow/hooks.tcl $(PNR_HOOKS) $(STAGE_EXTRA_TCL) $(STAGE_EXTRA_INPUTS),$(PLACE_SETTINGS))

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha
	mkdir -p $(@D)
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) STAGE_DIR=$(PLACE_DIR) \
	  $(call pnr_script,flow/place.tcl) > $(PLACE_DIR)/place.log 2>&1 \
	  || (tail -40 $(PLACE_DIR)/place.log; exit 1)

$(PLACE_DIR)/$(DESIGN_NAME).def $(PLACE_DIR)/$(DESIGN_NAME).v: $(PLACE_ODB)
	test -s $@

# Picture of the placed layout
$(PLACE_DIR)/layout.png: $(PLACE_ODB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@

# The stages from the clock tree on are redone when the content of their
# inputs or settings changes, never on file dates alone.
SDC_INPUTS = $(SDC_FILE) $(wildcard constraints/grade/*.tcl)

# Clock trees, then setup and hold repair with the trees
$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_ODB) $(TRUNK_NDR)
	$(call input_hash,$(PLACE_ODB) $(TRUNK_NDR) $(SDC_INPUTS) flow/cts.tcl flow/common.tcl flow/hooks.tcl $(PNR_HOOKS) $(STAGE_EXTRA_TCL) $(CTS_EXTRA_INPUTS) $(STAGE_EXTRA_INPUTS),$(CTS_SETTINGS))

$(CTS_ODB): $(CTS_DIR)/inputs.sha
	$(call run_stage,cts,$(CTS_DIR),PLACED_ODB=$(PLACE_ODB))

# Global route, antenna repair and detailed route
$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_ODB)
	$(call input_hash,$(CTS_ODB) $(SDC_INPUTS) flow/route.tcl flow/common.tcl flow/hooks.tcl $(PNR_HOOKS) $(STAGE_EXTRA_TCL) $(STAGE_EXTRA_INPUTS),$(ROUTE_SETTINGS))

$(ROUTE_ODB): $(ROUTE_DIR)/inputs.sha
	$(call run_stage,route,$(ROUTE_DIR),CTS_ODB=$(CTS_ODB))

# Scripted ECO on the routed database for the last violations
$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_ODB)
	$(call input_hash,$(ROUTE_ODB) $(SDC_INPUTS) flow/eco.tcl flow/common.tcl flow/hooks.tcl $(PNR_HOOKS) $(STAGE_EXTRA_TCL) $(STAGE_EXTRA_INPUTS),$(ECO_SETTINGS))

$(ECO_ODB): $(ECO_DIR)/inputs.sha
	$(call run_stage,eco,$(ECO_DIR),ROUTED_ODB=$(ROUTE_ODB))

# Fill, final database, netlist, parasitics and constraints
$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_ODB)
	$(call input_hash,$(ECO_ODB) $(SDC_INPUTS) flow/final.tcl flow/common.tcl flow/hooks.tcl $(PNR_HOOKS) $(STAGE_EXTRA_TCL) $(STAGE_EXTRA_INPUTS),$(FINAL_SETTINGS))

$(FINAL_ODB): $(FINAL_DIR)/inputs.sha
	$(call run_stage,final,$(FINAL_DIR),ECO_ODB=$(ECO_ODB))

$(FINAL_DEF) $(FINAL_SPEF): $(FINAL_ODB)
	test -s $@

# Parasitics of each extraction corner
# The kit's extraction rules are nominal only, so the slow and fast corners
# take the nominal parasitics with their capacitance times 1.12 and 0.88, as
# sign-off does. Resistance stays nominal.
SPEF_CAP_SCALE_slow = 1.12
SPEF_CAP_SCALE_typ = 1
SPEF_CAP_SCALE_fast = 0.88

$(FINAL_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_SPEF)
	sed '1,/^\*C_UNIT /s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_CAP_SCALE_$*) PF/' $< > $@.partial
	grep -q '^\*C_UNIT $(SPEF_CAP_SCALE_$*) PF$$' $@.partial
	mv -f $@.partial $@

# Timing views, one session for each corner, and the LEF view
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_ODB) $(FINAL_DIR)/$(DESIGN_NAME)_%.spef flow/views.tcl
	mkdir -p $(@D)
	@STAGE_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" FINAL_ODB=$(FINAL_ODB) \
	  FINAL_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$*.spef $(if $(filter slow,$*),VIEW_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef) \
	  $(call pnr_script,flow/views.tcl) > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -40 $(VIEWS_DIR)/views_$*.log; exit 1; }
	test -s $@

# GDS merge from run-time copies of the kit's technology and layer map
$(KIT_COPY_DIR)/sg13g2.lyt: $(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(KIT_PLATFORM)/sg13g2.lyp
	mkdir -p $(@D)
	cp $(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(KIT_PLATFORM)/sg13g2.lyp $(@D)/

$(FINAL_GDS): $(FINAL_DEF) $(KIT_COPY_DIR)/sg13g2.lyt scripts/merge_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(FINAL_DEF) --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --tech $(KIT_COPY_DIR)/sg13g2.lyt --map $(KIT_COPY_DIR)/sg13g2.map --output $@.partial \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	mv -f $@.partial $@

# Picture of the routed layout
$(FINAL_DIR)/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	test -s $@

# Supply feed points where the chip's rails cross the placed straps
$(SOURCES_TOML): $(FINAL_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py --def $(FINAL_DEF) --output $@ \
	  --layer TopMetal1 --pitch 200 --rail VDD=100 --rail VSS=200
