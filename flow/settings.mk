# Layout settings by stage

# Design
export DESIGN_NAME ?= flim_engine
export FLOW_BUILD ?= build/$(DESIGN_NAME)
export LAYOUT_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/func.sdc
export FLOW_THREADS ?= 4

# Kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_LEF ?= $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MASTER).lef
export SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export LAYER_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan
export CORE_UTILIZATION = 0.52
export DIE_ASPECT = 2.0
export CORE_MARGIN = 10.0
export KEEPOUT_HALO = 20.0
export MACRO_CHANNEL = 120.0
export MACRO_PAIR_GAP = 20.0
export MACRO_ROW_HALO = 2.0
export CHANNEL_MOUTH_DEPTH = 40.0
export SOUTH_PIN_LAYER = Metal2
export SIDE_PIN_LAYER = Metal3
export CLOCK_PIN_LAYER = Metal4
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
# Stand-in netlists give their cell area here, so the outline stays at size
export CELL_AREA_OVERRIDE ?= 0

# Power grid
export RAIL_WIDTH = 0.44
export M5_STRAP_WIDTH = 1.0
export M5_STRAP_OFFSET = 1.28
export M5_STRAP_PITCH = 45.36
export TM1_STRAP_WIDTH = 4.0
export TM1_STRAP_PITCH = 37.8

# Scan
export SCAN_CORE_CHAINS = 7
export SCAN_BAND_HEIGHT = 30.0

# Placement
export SIGNAL_LAYERS = Metal2-Metal5
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PLACE_DENSITY = 0.62
export SETUP_MARGIN = 0.0
export MAX_UTILIZATION = 80
