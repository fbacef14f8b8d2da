# Tool commands and options

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Kit views at the slow corner
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF      := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF      := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_CELL     := RM_IHPSG13_2P_512x32_c2_bm_bist

# Synthesis
SYNTH_THREADS ?= 4
SYNTH_LIBS    := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
SYNTH_SDC_DIR ?= /opt/signoff
CLOCK_GATE    ?= sg13g2_slgcp_1
# Goal and effort of the build; empty keeps the synthesizer's defaults
SYNTH_GOAL    ?=
SYNTH_EFFORT  ?=

# Decap, fill and antenna cells are not logic. Scan flops are swapped in by
# the layout flow, and the plain latch gate has no test enable.
SYNTH_DONT_USE ?= sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sdf* \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dfrbp_2

SYNTH_CMD = $(SYNTH) tools/synth.tcl \
  -top $(TOP) -queue_depth $(QUEUE_DEPTH) -threads $(SYNTH_THREADS) \
  -rtl "$(RTL_FILES)" -libs "$(SYNTH_LIBS)" -lefs "$(SYNTH_LEFS)" \
  -sdc $(FUNC_SDC) -sdc_dir $(SYNTH_SDC_DIR) -dont_use "$(SYNTH_DONT_USE)" \
  -clock_gate $(CLOCK_GATE) $(if $(SYNTH_GOAL),-goal $(SYNTH_GOAL)) $(if $(SYNTH_EFFORT),-effort $(SYNTH_EFFORT)) \
  -out $(SYNTH_DIR)

# Synthesis keeps one tie cell for all tied pins, so the netlist is split
# afterwards: each clock gate's SCE gets a tie cell of its own, for the scan
# step, and every other tie cell drives at most SYNTH_TIE_FANOUT pins.
SYNTH_TIE_FANOUT ?= 8

SYNTH_TIE_CMD = python3 tools/split_ties.py $(SYNTH_DIR)/$(TOP).v \
  --fanout $(SYNTH_TIE_FANOUT) --own $(CLOCK_GATE):SCE

SYNTH_STATS_CMD = python3 tools/netlist_stats.py $(SYNTH_DIR)/$(TOP).v \
  --clock-gate $(CLOCK_GATE) --max-tie-fanout $(SYNTH_TIE_FANOUT)

SYNTH_SETTINGS = $(TOOL_VERSIONS) $(SYNTH_CMD) $(SYNTH_TIE_CMD) $(SYNTH_STATS_CMD)
SYNTH_SCRIPTS  = tools/synth.tcl tools/split_ties.py tools/netlist_stats.py

# Log lines that make prints after synthesis: the estimate with layout
# wires, the kept registers and the tie split
SYNTH_LOG_SUMMARY = grep -h 'FLOW-040\|SEQ-011\|split_ties' $(SYNTH_DIR)/synth.log || true

# Equivalence
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800
EQUIV_CLOCKS  ?= core_clk link_clk

EQUIV_CMD = python3 tools/eqcheck_run.py \
  --top $(TOP) --queue-depth $(QUEUE_DEPTH) --netlist $(NETLIST) \
  --rtl "$(RTL_FILES)" --libs "$(SYNTH_LIBS)" --clocks "$(EQUIV_CLOCKS)" \
  --hints $(EQUIV_HINTS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
  --synth "$(SYNTH)" --equiv "$(EQUIV)" --out $(EQUIV_DIR)/run

EQUIV_SETTINGS = $(TOOL_VERSIONS) $(EQUIV_CMD)
EQUIV_SCRIPTS  = tools/eqcheck_run.py

# Proof of the ECO's reused nets and patch gates
CONE_PROOF_WALL_S ?= 600

CONE_PROOF_CMD = python3 tools/eqcheck_cones.py --equiv "$(EQUIV)" \
  --threads $(EQUIV_THREADS) --wall $(CONE_PROOF_WALL_S)

CONE_PROOF_SETTINGS = $(TOOL_VERSIONS) $(CONE_PROOF_CMD)
CONE_PROOF_SCRIPTS  = tools/eqcheck_cones.py

# Simulation
SIM_SEED ?= 1

BENCH_CMD = python3 tools/bench_run.py --design $(DESIGN_JSON) --sim "$(SIM)" \
  --seed $(SIM_SEED) --out $(BENCH_DIR)

# The testbench with extra defines and design files swapped: defines,
# FILE=COPY pairs, output folder
bench_variant_run = python3 tools/bench_run.py --design $(DESIGN_JSON) --sim "$(SIM)" \
  --seed $(SIM_SEED) $(foreach define,$(1),--define $(define)) $(foreach pair,$(2),--replace $(pair)) --out $(3)

# One simulator run of a file list: files, top, seed
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# The same for a gate-level netlist with the kit's cell models, which run
# with their specify blocks off (zero delay)
sim_netlist_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify

# Layout
# A script run to its end, a timing session without the start-up file
# (threads, script), and the timer that the hand-off check starts (threads)
pnr_script  = $(PNR) -exit $(1)
pnr_session = $(PNR) -no_init -threads $(1) -exit $(2)
pnr_timer   = $(PNR) -threads $(1)
PNR_EXIT    = $(PNR) -exit

# The stage scripts source the hooks for the router's own commands.
export PNR_HOOKS ?= tools/pnr_hooks.tcl
