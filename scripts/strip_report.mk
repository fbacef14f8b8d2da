# Strip under the westmost SRAM pair

STRIP_LAYOUT    ?= $(GRADE_BUILD)
STRIP_STAGE     ?= place
STRIP_DIR       ?= build/strip
STRIP_OUT       ?= $(STRIP_DIR)/$(notdir $(STRIP_LAYOUT))
STRIP_TITLE     ?= $(notdir $(STRIP_LAYOUT))
STRIP_THREADS   ?= 4
STRIP_PYTHON    ?= python3
# Core period of the stages: releases 1.2 to 1.4 all run at the grade's clock
STRIP_PERIOD_NS ?= $(GRADE_PERIOD_NS)

# Layouts of compact-strip-reports, as release=build folder
STRIP_RELEASES ?= 1.2=$(GRADE_BUILD) 1.3=$(AREA_BUILD) 1.4=$(COMPACT_BUILD)

.PHONY: strip-report compact-strip-reports

# Report one stage of one layout: layout, stage, output folder, title
# The report reads saved stages and never builds them, so its inputs are
# checked in the recipe rather than named as prerequisites, which would let
# make rebuild a layout through the flow's own rules.
define strip_run
	@case "$(2)" in place|cts) ;; *) echo "strip_report: FAIL stage $(2) is neither place nor cts"; exit 1;; esac
	@for file in $(1)/floorplan/plan.tcl $(1)/$(2)/$(DESIGN_NAME).odb $(1)/$(2)/$(DESIGN_NAME).def; do \
	  test -s $$file || { echo "strip_report: FAIL no file $$file"; exit 1; }; \
	done
	@mkdir -p $(3)
	@echo "strip_report: $(4) $(2), log in $(3)/route_$(2).log"
	@STRIP_ODB=$(1)/$(2)/$(DESIGN_NAME).odb STRIP_STAGE=$(2) STRIP_OUT=$(3) FLOW_THREADS=$(STRIP_THREADS) \
	  CORE_PERIOD_NS=$(STRIP_PERIOD_NS) \
	  $(call pnr_script,scripts/strip_report.tcl) > $(3)/route_$(2).log 2>&1 \
	  || { grep -h '^strip_report: FAIL' $(3)/route_$(2).log || tail -n 20 $(3)/route_$(2).log; exit 1; }
	@grep -h '^strip_report: ' $(3)/route_$(2).log
	@$(STRIP_PYTHON) scripts/strip_report.py --title "$(4)" --stage $(2) --plan $(1)/floorplan/plan.tcl \
	  --def $(1)/$(2)/$(DESIGN_NAME).def --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  --gcells $(3)/gcells_$(2).tsv --congestion $(3)/congestion_$(2).rpt \
	  --output $(3)/strip_$(2).txt --figures $(3)/strip_$(2).tsv --picture $(3)/congestion_$(2).png
endef

strip-report:
	$(call strip_run,$(STRIP_LAYOUT),$(STRIP_STAGE),$(STRIP_OUT),$(STRIP_TITLE))

# Both stages of releases 1.2, 1.3 and 1.4, one after another, then the
# figures side by side
strip_release = $(firstword $(subst =, ,$(1)))
strip_layout  = $(lastword $(subst =, ,$(1)))

define strip_target
.PHONY: strip-report-$(call strip_release,$(1))-$(2)
strip-report-$(call strip_release,$(1))-$(2):
	$$(call strip_run,$(call strip_layout,$(1)),$(2),$(STRIP_DIR)/$(call strip_release,$(1)),release $(call strip_release,$(1)))
endef
$(foreach stage,place cts,$(foreach release,$(STRIP_RELEASES),$(eval $(call strip_target,$(release),$(stage)))))

.NOTPARALLEL: compact-strip-reports
compact-strip-reports: $(foreach stage,place cts,$(foreach release,$(STRIP_RELEASES),strip-report-$(call strip_release,$(release))-$(stage)))
	@for stage in place cts; do \
	  $(STRIP_PYTHON) scripts/strip_report.py --output $(STRIP_DIR)/compare_$$stage.txt --compare \
	    $(foreach release,$(STRIP_RELEASES),$(call strip_release,$(release))=$(STRIP_DIR)/$(call strip_release,$(release))/strip_$$stage.tsv) \
	  || exit 1; \
	done
