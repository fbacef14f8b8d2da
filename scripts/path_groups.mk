# Worst slack by path group

BUILD               ?= build/flim_engine
PATH_GROUPS_RUN     ?= $(BUILD)/signoff
PATH_GROUPS_DIR     ?= $(BUILD)/path_groups
PATH_GROUPS_STA     ?= openroad
PATH_GROUPS_THREADS ?= 4
PATH_GROUPS_PYTHON  ?= python3

# Modes and corners of the sign-off run
PATH_GROUPS_FUNC_SDC  ?= constraints/func.sdc
PATH_GROUPS_SHIFT_SDC ?= constraints/shift.sdc
PATH_GROUPS_SLOW      ?= slow_1p08V_125C
PATH_GROUPS_FAST      ?= fast_1p32V_m40C

# Sign-off times the cells with the flow platform's Liberty files, whose
# capacitance ranges differ from the kit's own, so the same files are read
# here to reproduce its slacks.
PATH_GROUPS_PLATFORM  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PATH_GROUPS_SRAM_DIR  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PATH_GROUPS_SRAM      ?= RM_IHPSG13_2P_512x32_c2_bm_bist
PATH_GROUPS_LEFS      ?= $(PATH_GROUPS_PLATFORM)/lef/sg13g2_tech.lef $(PATH_GROUPS_PLATFORM)/lef/sg13g2_stdcell.lef \
                         $(PATH_GROUPS_SRAM_DIR)/lef/$(PATH_GROUPS_SRAM).lef
PATH_GROUPS_SLOW_LIBS ?= $(PATH_GROUPS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PATH_GROUPS_SRAM_DIR)/lib/$(PATH_GROUPS_SRAM)_slow_1p08V_125C.lib
PATH_GROUPS_FAST_LIBS ?= $(PATH_GROUPS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PATH_GROUPS_SRAM_DIR)/lib/$(PATH_GROUPS_SRAM)_fast_1p32V_m55C.lib

# Transition limits of the long-life grade, ns
PATH_GROUPS_DATA_SLEW  ?= 0.9
PATH_GROUPS_CLOCK_SLEW ?= 0.45

.PHONY: path-groups

# One timing session: mode, SDC, corner, corner role, Liberty files, reports
define path_groups_session
	@rm -f $(PATH_GROUPS_DIR)/$(1)_$(4).tsv
	@PATH_GROUPS_RUN=$(PATH_GROUPS_RUN) PATH_GROUPS_MODE=$(1) PATH_GROUPS_SDC=$(2) \
	  PATH_GROUPS_CORNER=$(3) PATH_GROUPS_ROLE=$(4) PATH_GROUPS_LIBS="$(5)" PATH_GROUPS_LEFS="$(PATH_GROUPS_LEFS)" \
	  PATH_GROUPS_REPORTS="$(6)" PATH_GROUPS_OUT=$(PATH_GROUPS_DIR)/$(1)_$(4).tsv \
	  $(PATH_GROUPS_STA) -no_init -no_splash -threads $(PATH_GROUPS_THREADS) -exit scripts/path_groups.tcl \
	  > $(PATH_GROUPS_DIR)/$(1)_$(4).log 2>&1; status=$$?; grep '^path_groups' $(PATH_GROUPS_DIR)/$(1)_$(4).log; \
	  test $$status -eq 0 || { grep -q '^path_groups: FAIL' $(PATH_GROUPS_DIR)/$(1)_$(4).log || \
	  tail -n 5 $(PATH_GROUPS_DIR)/$(1)_$(4).log; exit 1; }
endef

path-groups:
	@test -d $(PATH_GROUPS_RUN) || { echo "path_groups: FAIL no sign-off run in $(PATH_GROUPS_RUN)"; exit 1; }
	@mkdir -p $(PATH_GROUPS_DIR)
	$(call path_groups_session,func,$(PATH_GROUPS_FUNC_SDC),$(PATH_GROUPS_SLOW),slow,$(PATH_GROUPS_SLOW_LIBS),groups hold_ends slews setup_paths)
	$(call path_groups_session,func,$(PATH_GROUPS_FUNC_SDC),$(PATH_GROUPS_FAST),fast,$(PATH_GROUPS_FAST_LIBS),hold_ends hold_paths)
	$(call path_groups_session,shift,$(PATH_GROUPS_SHIFT_SDC),$(PATH_GROUPS_SLOW),slow,$(PATH_GROUPS_SLOW_LIBS),)
	$(call path_groups_session,shift,$(PATH_GROUPS_SHIFT_SDC),$(PATH_GROUPS_FAST),fast,$(PATH_GROUPS_FAST_LIBS),)
	@$(PATH_GROUPS_PYTHON) scripts/path_groups.py --run $(PATH_GROUPS_RUN) \
	  --data-slew $(PATH_GROUPS_DATA_SLEW) --clock-slew $(PATH_GROUPS_CLOCK_SLEW) \
	  --session func:$(PATH_GROUPS_SLOW):$(PATH_GROUPS_DIR)/func_slow.tsv \
	  --session func:$(PATH_GROUPS_FAST):$(PATH_GROUPS_DIR)/func_fast.tsv \
	  --session shift:$(PATH_GROUPS_SLOW):$(PATH_GROUPS_DIR)/shift_slow.tsv \
	  --session shift:$(PATH_GROUPS_FAST):$(PATH_GROUPS_DIR)/shift_fast.tsv \
	  --output $(PATH_GROUPS_DIR)/path_groups.txt
