# Layout settings by stage

# Design
export DESIGN_NAME ?= flim_engine
export FLOW_BUILD ?= build/$(DESIGN_NAME)
export LAYOUT_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/func.sdc
export FLOW_THREADS ?= 8
# Core period of the functional constraints; empty keeps the constraints' own
# 8.695 ns
export CORE_PERIOD_NS ?=
# Script of a build's own steps at the stages' hook points (flow/hooks.tcl)
export STAGE_EXTRA_TCL ?=
# Files that the stage script sources and settings that it reads, for the
# stages' input hashes
export STAGE_EXTRA_INPUTS ?=
export STAGE_EXTRA_SETTINGS ?=

# Kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout takes the technology and cell LEF of the kit's flow platform,
# which sign-off reads the layout with. Its via rules have other names and
# enclosures than the library's own LEF.
export KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_LEF ?= $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MASTER).lef
export SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LAYER_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan
export CORE_UTILIZATION = 0.52
export DIE_ASPECT = 2.0

# Outline fixed at RTL freeze: 351 rows give a die of 2698.92 x 1349.46 um
export CORE_ROWS = 351
export CORE_MARGIN = 10.0
export KEEPOUT_HALO = 20.0
# Keep-out width and height in um (empty: a quarter of the die's width by a
# third of its height)
export KEEPOUT_SIZE ?=
export MACRO_CHANNEL = 120.0
export MACRO_PAIR_GAP = 20.0
# Rows stop 3 um short of the SRAMs, so that the cells' n-well stays 1.8 um
# from the SRAMs' own (rule NW.b1); 2 um left 1.57 um at some edges.
export MACRO_ROW_HALO = 3.0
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
# TopMetal1 strap offset from the core's west edge (empty: a quarter pitch)
export TM1_STRAP_OFFSET ?=

# Scan
export SCAN_CORE_CHAINS = 7
export SCAN_BAND_HEIGHT = 30.0
# Stitch the flops of one clock gate together within a band (1)
export SCAN_GROUP_BY_GATE ?= 0

# Placement
export SIGNAL_LAYERS = Metal2-Metal5
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PLACE_DENSITY = 0.62
export SRAM_TIE_FANOUT = 8
export SRAM_TIE_SPAN = 40.0
export SRAM_TIE_GAP = 2.0
export SETUP_MARGIN = 0.0
# Synthesis buffers taken out ahead of placement (1), and the overflow below
# which the timing-driven placer keeps its own repairs (empty: the placer's
# default, which keeps them all)
export PLACE_REMOVE_BUFFERS ?= 0
export PLACE_KEEP_RESIZE ?=
export MAX_UTILIZATION = 80

# Clock tree
# Clusters of eight at most, for the library's fanout limit; a skew bound
# under the 0.6 ns limit leaves room for routing.
# Cells that the tree builder may use (empty: its own pick from the library)
export CTS_BUF_LIST ?=
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none$(if $(strip $(CTS_BUF_LIST)), -buf_list {$(strip $(CTS_BUF_LIST))})
export CTS_SKEW_BOUND = 0.45
export TRUNK_NDR = build/grade/trunk_ndr.tcl
export TRUNK_LAYERS = Metal4-Metal5
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_BUFFER = sg13g2_buf_2
export SRAM_CLOCK_LEAD = 0.05
# SRAM clock pins balanced with the flops (balance), or each leading its own
# read-data flops (lead) by at least SRAM_CLOCK_OFFSET ns at the slow corner,
# through a leaf buffer SRAM_LEAD_PIN_BUFFER, by the script SRAM_LEAD_TCL
export SRAM_CLOCK_SCHEME ?= balance
export SRAM_CLOCK_OFFSET ?= 0.15
export SRAM_LEAD_PIN_BUFFER ?= sg13g2_buf_4
export SRAM_LEAD_TCL ?= flow/sram_lead.tcl
# Branch and rd_q leaf buffers of the lead (empty: the masters of the tree's
# own parent and leaf), and the greatest lead that the stage accepts (empty:
# no bound)
export SRAM_LEAD_BRANCH_BUFFER ?=
export SRAM_LEAD_LEAF_BUFFER ?=
export SRAM_CLOCK_LEAD_MAX ?=
# Fanout limit that the lead holds on the nets it adds loads to (empty: none)
export SRAM_LEAD_FANOUT_LIMIT ?=
# Least lead that each branch is sized for (empty: the branch keeps its buffer)
export SRAM_LEAD_TARGET ?=
export HOLD_MARGIN = 0.1
# Hold margin of the clock tree stage's repair, before the global routes
export CTS_HOLD_MARGIN ?= $(HOLD_MARGIN)
# Sign-off extracts the slow corner at 1.12 times the nominal wire RC
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# Routing
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export ROUTE_SETUP_GATE = 0.2
export ROUTE_ITERATIONS = 64
export ROUTE_SEED = 0
export ROUTE_ROUNDS = 3

# ECO
export ECO_HOLD_MARGIN = 0.02
export ECO_ALWAYS_REPAIR = 1

# Final
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export VIEW_CORNERS = slow typ fast
