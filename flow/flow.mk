# Layout stages

include flow/settings.mk

OPENROAD ?= openroad
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place

.PHONY: floorplan place

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
place: $(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACE_DIR)/layout.png

# Outline, macros, keep-out and pins from the netlist
$(FLOORPLAN_DIR)/plan.tcl: $(LAYOUT_NETLIST) scripts/floorplan.py flow/settings.mk
	mkdir -p $(@D)
	python3 scripts/floorplan.py --netlist $(LAYOUT_NETLIST) --top $(DESIGN_NAME) \
	  --lef $(CELL_LEF) --macro-lef $(SRAM_LEF) --output $@ \
	  --utilization $(CORE_UTILIZATION) --aspect $(DIE_ASPECT) --core-margin $(CORE_MARGIN) \
	  --keepout-halo $(KEEPOUT_HALO) --channel $(MACRO_CHANNEL) --pair-gap $(MACRO_PAIR_GAP) \
	  --mouth-depth $(CHANNEL_MOUTH_DEPTH) --cell-area $(CELL_AREA_OVERRIDE) \
	  --south-layer $(SOUTH_PIN_LAYER) --side-layer $(SIDE_PIN_LAYER) --clock-layer $(CLOCK_PIN_LAYER)

$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/plan.tcl $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
	PLAN_TCL=$(FLOORPLAN_DIR)/plan.tcl STAGE_DIR=$(FLOORPLAN_DIR) \
	  $(PNR) -exit flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || (tail -40 $(FLOORPLAN_DIR)/floorplan.log; exit 1)

$(PLACE_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb $(SDC_FILE) flow/place.tcl flow/scan.tcl
	mkdir -p $(@D)
	FLOORPLAN_ODB=$< STAGE_DIR=$(PLACE_DIR) \
	  $(PNR) -exit flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || (tail -40 $(PLACE_DIR)/place.log; exit 1)

# Picture of the placed layout
$(PLACE_DIR)/layout.png: $(PLACE_DIR)/$(DESIGN_NAME).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@
