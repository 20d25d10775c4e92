# Hand-off views of both levels for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_CORR := $(HANDOFF_DIR)/cmc_corr
HANDOFF_TOP := $(HANDOFF_DIR)/cmc_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func func_fresh shift shift_fresh
PYTHON_EXE ?= python3

.PHONY: handoff check-handoff

# One step, its log under $(HANDOFF_LOGS) and its time in seconds
define handoff_step
	@mkdir -p $(HANDOFF_LOGS)
	@SECONDS=0; \
	if ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "handoff: $(1) $$SECONDS s" | tee -a $(HANDOFF_LOGS)/times.txt; \
	else \
	  tail -20 $(HANDOFF_LOGS)/$(1).log; \
	  echo "handoff: $(1) failed after $$SECONDS s, see $(HANDOFF_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

# Inputs from the final stages of both runs
# CORR_VIEWS is set in mk/top.mk, which is read after this file, so these lists stay recursive.
HANDOFF_CORR_INPUTS = $(CORR)/6_final.odb $(CORR)/6_final.gds $(CORR)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(CORR)/6_final_$(corner).spef $(CORR_VIEWS)/cmc_corr_$(corner).lib) \
  $(CORR_VIEWS)/cmc_corr.lef
HANDOFF_TOP_INPUTS = $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/6_final_$(corner).spef)
HANDOFF_SCRIPTS := flow/top_views.tcl flow/view_derates.tcl flow/lef_antenna.py flow/common.tcl flow/signoff_libs.tcl \
  $(wildcard constraints/*.sdc)

# The stages are not prerequisites here: a run folder is taken as its stages left it, and a
# missing file stops the hand-off with the target that makes it.
$(HANDOFF_DIR)/inputs.digest: FORCE
	@missing=$$(for file in $(HANDOFF_CORR_INPUTS) $(HANDOFF_TOP_INPUTS); do [ -f $$file ] || echo " $$file"; done); \
	if [ -n "$$missing" ]; then \
	  echo "handoff: missing inputs (make final gds views top-gds):$$missing"; \
	  exit 1; \
	fi
	$(call digest,$(HANDOFF_CORR_INPUTS) $(HANDOFF_TOP_INPUTS) $(HANDOFF_SCRIPTS),$(CORR) $(CORR_VIEWS) $(TOP))

# Copies of the final layout, netlist, parasitics and partition views
HANDOFF_CORR_COPIES := $(addprefix $(HANDOFF_CORR)/cmc_corr,.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib))
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/cmc_top,.gds .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

HANDOFF_COPY_CORR = mkdir -p $(HANDOFF_CORR) \
  && cp $(CORR)/6_final.gds $(HANDOFF_CORR)/cmc_corr.gds \
  && cp $(CORR)/6_final.v $(HANDOFF_CORR)/cmc_corr.v \
  && cp $(CORR_VIEWS)/cmc_corr.lef $(HANDOFF_CORR)/cmc_corr.lef \
  $(foreach corner,$(HANDOFF_CORNERS),&& cp $(CORR)/6_final_$(corner).spef $(HANDOFF_CORR)/cmc_corr_$(corner).spef \
  && cp $(CORR_VIEWS)/cmc_corr_$(corner).lib $(HANDOFF_CORR)/cmc_corr_$(corner).lib)
HANDOFF_COPY_TOP = mkdir -p $(HANDOFF_TOP) \
  && cp $(TOP)/6_final.gds $(HANDOFF_TOP)/cmc_top.gds \
  && cp $(TOP)/6_final.v $(HANDOFF_TOP)/cmc_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),&& cp $(TOP)/6_final_$(corner).spef $(HANDOFF_TOP)/cmc_top_$(corner).spef)

$(HANDOFF_CORR_COPIES) &: $(HANDOFF_DIR)/inputs.digest
	$(call handoff_step,copy_cmc_corr,$(HANDOFF_COPY_CORR))

$(HANDOFF_TOP_COPIES) &: $(HANDOFF_DIR)/inputs.digest
	$(call handoff_step,copy_cmc_top,$(HANDOFF_COPY_TOP))

# The top's abstract and timing models, one session a corner
# The abstract's antenna areas count the partitions' pins by the partition's own abstract.
HANDOFF_VIEWS_RUN = NUM_THREADS=$(NUM_THREADS) $(OPENROAD) flow/top_views.tcl
HANDOFF_ANTENNA_RUN = timeout 10m openroad -python -exit flow/lef_antenna.py $(TOP)/6_final.odb $(HANDOFF_TOP)/cmc_top.lef \
  --macro-lef $(HANDOFF_CORR)/cmc_corr.lef

$(HANDOFF_TOP)/cmc_top.lef: $(HANDOFF_DIR)/inputs.digest $(HANDOFF_CORR_COPIES)
	$(call handoff_step,cmc_top.lef,DESIGN=cmc_top VIEW=abstract ODB=$(TOP)/6_final.odb VIEW_DIR=$(HANDOFF_TOP) \
	  $(HANDOFF_VIEWS_RUN) && $(HANDOFF_ANTENNA_RUN))

$(HANDOFF_TOP)/cmc_top_%.lib: $(HANDOFF_DIR)/inputs.digest $(HANDOFF_CORR_COPIES) $(HANDOFF_TOP_COPIES)
	$(call handoff_step,cmc_top_$*.lib,DESIGN=cmc_top VIEW=liberty CORNER=$* ODB=$(TOP)/6_final.odb \
	  VIEW_DIR=$(HANDOFF_TOP) PARTITION_DIR=$(HANDOFF_CORR) SDC_FILE=constraints/cmc_top_func.sdc $(HANDOFF_VIEWS_RUN))

# Constraints of each sign-off mode, as signoff/*.toml sets them: the mode's SDC, with AGED at 0
# in the fresh modes and at 1 otherwise
handoff_mode_sdc = constraints/$(1)_$(firstword $(subst _, ,$(2))).sdc
handoff_mode_aged = $(if $(filter %_fresh,$(1)),0,1)

$(HANDOFF_CORR)/cmc_corr_%.sdc: $(HANDOFF_DIR)/inputs.digest $(HANDOFF_CORR_COPIES)
	$(call handoff_step,cmc_corr_$*.sdc,DESIGN=cmc_corr VIEW=sdc SIGNOFF_MODE=$* AGED=$(call handoff_mode_aged,$*) \
	  SDC_FILE=$(call handoff_mode_sdc,cmc_corr,$*) ODB=$(CORR)/6_final.odb VIEW_DIR=$(HANDOFF_CORR) $(HANDOFF_VIEWS_RUN))

$(HANDOFF_TOP)/cmc_top_%.sdc: $(HANDOFF_DIR)/inputs.digest $(HANDOFF_CORR_COPIES) $(HANDOFF_TOP_COPIES)
	$(call handoff_step,cmc_top_$*.sdc,DESIGN=cmc_top VIEW=sdc SIGNOFF_MODE=$* AGED=$(call handoff_mode_aged,$*) \
	  SDC_FILE=$(call handoff_mode_sdc,cmc_top,$*) ODB=$(TOP)/6_final.odb VIEW_DIR=$(HANDOFF_TOP) \
	  PARTITION_DIR=$(HANDOFF_CORR) $(HANDOFF_VIEWS_RUN))

HANDOFF_VIEWS := $(HANDOFF_CORR_COPIES) $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP)/cmc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cmc_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORR)/cmc_corr_$(mode).sdc $(HANDOFF_TOP)/cmc_top_$(mode).sdc)

# Manifest
HANDOFF_STAGES = \
  --stage 'cmc_corr/*.gds' '6_gds (flow/gds.py)' \
  --stage 'cmc_corr/*.v' '6_final (flow/final.tcl)' \
  --stage 'cmc_corr/*.spef' '6_final (flow/final.tcl)' \
  --stage 'cmc_corr/*.lef' '6_views (flow/views.tcl, flow/lef_antenna.py)' \
  --stage 'cmc_corr/*.lib' '6_views (flow/views.tcl)' \
  --stage 'cmc_corr/*.sdc' 'handoff (flow/top_views.tcl)' \
  --stage 'cmc_top/*.gds' '6_gds (flow/top_gds.py)' \
  --stage 'cmc_top/*.v' '6_final (flow/top_final.tcl)' \
  --stage 'cmc_top/*.spef' '6_final (flow/top_final.tcl)' \
  --stage 'cmc_top/*.lef' 'handoff (flow/top_views.tcl, flow/lef_antenna.py)' \
  --stage 'cmc_top/*' 'handoff (flow/top_views.tcl)'

HANDOFF_MANIFEST = python3 scripts/manifest.py $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_STAGES) \
  --source "cmc_corr from $(CORR), its views from $(CORR_VIEWS)" --source "cmc_top from $(TOP)"

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) scripts/manifest.py
	$(call handoff_step,manifest,$(HANDOFF_MANIFEST))

# Timing, IR drop, clock and scan reports of both levels and flat, from the sign-off runs and the
# own checks as they were left. A missing or unreadable input stops the step and writes no report.
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_REPORTS_RUN = python3 scripts/handoff_reports.py --corr-signoff $(SIGNOFF_DIR)/cmc_corr \
  --top-signoff $(SIGNOFF_DIR)/cmc_top --own $(OWN_LOGS) --corr-netlist $(CORR)/6_final.v \
  --top-netlist $(TOP)/6_final.v --out $(HANDOFF_REPORTS)

$(HANDOFF_REPORTS)/summary.txt: FORCE
	$(call handoff_step,reports,$(HANDOFF_REPORTS_RUN))

HANDOFF_STAGES += --stage 'reports/*' 'handoff (scripts/handoff_reports.py)'
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_REPORTS)/summary.txt

# Checks of the views against each other and against the runs' records
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR) --top-build $(TOP)

handoff: $(HANDOFF_DIR)/manifest.tsv
	$(call handoff_step,check_views,$(HANDOFF_CHECK))
	@tail -1 $(HANDOFF_LOGS)/check_views.log

check-handoff:
	$(HANDOFF_CHECK)
