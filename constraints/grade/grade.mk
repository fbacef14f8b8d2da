# Long-life grade set-up

PDK_ROOT ?= /opt/pdk
GRADE_DIR ?= build/grade
GRADE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GRADE_INPUTS := constraints/grade/grade.tcl constraints/grade/long_life.tcl \
	$(GRADE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(wildcard $(GRADE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*C.lib) \
	$(wildcard $(GRADE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_*.lib)

# Check the grade against the kit and write the trunk rule
$(GRADE_DIR)/trunk_ndr.tcl: $(GRADE_INPUTS)
	PDK_ROOT=$(PDK_ROOT) tclsh constraints/grade/grade.tcl $(GRADE_DIR)

.PHONY: grade
grade: $(GRADE_DIR)/trunk_ndr.tcl
