# Sign-off of both levels from their GDS, and the project's own checks on the final results

OWN_LOGS := build/own_checks
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: signoff corr-signoff top-signoff check-own check-own-corr check-own-top

# Both sign-off runs, each into a folder of its own. A failing run still writes its report and
# leaves PASS or FAIL in its status file, so that one rebuild lists every miss. The partition's
# run starts once its GDS and views exist and goes on beside the top's layout; the top's reads
# the partition's report.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 4
CORR_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
# The top's run comes last and alone, so it can take more
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
# --record after a change that moves the main figures, so that runs/signoff.csv follows them
SIGNOFF_ARGS ?=

$(SIGNOFF_DIR)/cmc_corr.status: $(CORR)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/cmc_corr_$(corner).lib)
	mkdir -p $(SIGNOFF_DIR)
	if scripts/timed.sh signoff run signoff/cmc_corr.toml -D build=$(CORR) -j $(CORR_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/cmc_corr \
	    > $(SIGNOFF_DIR)/cmc_corr.log 2>&1; then echo PASS > $@; else echo FAIL > $@; fi
	tail -3 $(SIGNOFF_DIR)/cmc_corr.log

$(SIGNOFF_DIR)/cmc_top.status: $(TOP)/6_final.gds $(SIGNOFF_DIR)/cmc_corr.status
	if scripts/timed.sh signoff run signoff/cmc_top.toml -D build=$(TOP) -D corr=$(CORR) \
	    -D corr_report=$(SIGNOFF_DIR)/cmc_corr/report.json -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/cmc_top \
	    > $(SIGNOFF_DIR)/cmc_top.log 2>&1; then echo PASS > $@; else echo FAIL > $@; fi
	tail -3 $(SIGNOFF_DIR)/cmc_top.log

corr-signoff: $(SIGNOFF_DIR)/cmc_corr.status
top-signoff: $(SIGNOFF_DIR)/cmc_top.status

# Every level to GDS, both sign-off runs, the own checks and the hand-off views. Run it with
# make -j 2 NUM_THREADS=7 TOP_SIGNOFF_JOBS=8, so that the partition's route and the top's layout go
# side by side.
signoff: $(SIGNOFF_DIR)/cmc_corr.status $(SIGNOFF_DIR)/cmc_top.status
	status=0; \
	$(MAKE) -k check-own || status=1; \
	$(MAKE) -j 3 NUM_THREADS=4 handoff || status=1; \
	grep -q PASS $(SIGNOFF_DIR)/cmc_corr.status || { echo "sign-off of cmc_corr: FAIL"; status=1; }; \
	grep -q PASS $(SIGNOFF_DIR)/cmc_top.status || { echo "sign-off of cmc_top: FAIL"; status=1; }; \
	exit $$status

# One line a check, its log under $(OWN_LOGS)
define own_check
	@if $(2) > $(OWN_LOGS)/$(1).log 2>&1; then \
	  echo "PASS  $(1)"; \
	else \
	  echo "FAIL  $(1), see $(OWN_LOGS)/$(1).log"; \
	  touch $(OWN_LOGS)/failed_$(OWN_LEVEL); \
	fi
endef

# The own checks on the results that exist.
# The scan shift counts the partition's flops once, though the top holds four copies, so the top's
# run is given its cycles. Each of its clk chains carries four partition chains,
# 2,537 to 2,542 flops on top run M.
# The partition's outline was sized at placement, before the tree and repair add about seven points
# of utilisation, so that database gives its utilisation.
TOP_SHIFT_CYCLES := 5000

# The partition's checks can run as soon as its final database exists, the top's and the flat
# ones after the top's layout, the short ones first. Each group clears only its own failure mark.
check-own: check-own-corr check-own-top
	@if [ -f $(OWN_LOGS)/failed_corr ] || [ -f $(OWN_LOGS)/failed_top ]; then echo "check-own: FAIL"; exit 1; fi
	@echo "check-own: PASS"

check-own-corr: OWN_LEVEL := corr
check-own-corr:
	@mkdir -p $(OWN_LOGS)
	@rm -f $(OWN_LOGS)/failed_corr
	$(call own_check,four_state_rtl,timeout 30m python3 scripts/four_state_sim.py)
	$(call own_check,crossing_rtl,timeout 30m python3 scripts/crossing_sim.py --jobs 2)
	$(call own_check,scan_shift_corr,timeout 2h python3 scripts/scan_shift_sim.py $(CORR)/6_final.v --top cmc_corr --model $(SRAM_MODELS))
	$(call own_check,corr_floorplan,timeout 10m openroad -python -exit scripts/check_floorplan.py $(CORR)/3_global.odb)
	$(call own_check,corr_clock,CORR=$(CORR) timeout 10m openroad -no_init -exit scripts/check_corr_clock.tcl)
	$(call own_check,clock_rule_corr,timeout 10m openroad -python -exit scripts/check_clock_rule.py $(CORR)/6_final.odb)
	$(call own_check,clock_rule_bad_input,$(MAKE) --no-print-directory check-clock-rule-bad CORR_DB=$(CORR)/6_final.odb CHECK_DIR=$(OWN_LOGS)/bad_trunk)
	$(call own_check,scan_chains_corr,timeout 10m openroad -python -exit scripts/check_scan_chains.py $(CORR)/6_final.odb)
	$(call own_check,scan_en_corr,LEVEL=cmc_corr BUILD=$(CORR) NUM_THREADS=2 timeout 15m openroad -no_init -exit scripts/scan_en_timing.tcl)
	@if [ -f $(OWN_LOGS)/failed_corr ]; then echo "check-own-corr: FAIL"; exit 1; fi
	@echo "check-own-corr: PASS"

check-own-top: OWN_LEVEL := top
check-own-top:
	@mkdir -p $(OWN_LOGS)
	@rm -f $(OWN_LOGS)/failed_top
	$(call own_check,top_floorplan,timeout 10m openroad -python -exit scripts/check_top_floorplan.py $(TOP)/6_final.odb $(CORR)/3_global.odb)
	$(call own_check,clock_rule_top,timeout 10m openroad -python -exit scripts/check_clock_rule.py $(TOP)/6_final.odb)
	$(call own_check,scan_chains_top,timeout 10m openroad -python -exit scripts/check_scan_chains.py $(TOP)/6_final.odb $(CORR)/6_final.odb)
	$(call own_check,scan_en_top,LEVEL=cmc_top BUILD=$(TOP) CORR=$(CORR) NUM_THREADS=2 timeout 15m openroad -no_init -exit scripts/scan_en_timing.tcl)
	$(call own_check,flat_timing,timeout 4h python3 scripts/flat_timing.py --top-netlist $(TOP)/6_final.v --corr-netlist $(CORR)/6_final.v --top-spef '$(TOP)/6_final_{corner}.spef' --corr-spef '$(CORR)/6_final_{corner}.spef' --jobs 3 --out $(OWN_LOGS)/flat_timing)
	$(call own_check,four_state_netlist,timeout 2h python3 scripts/four_state_sim.py --netlist $(TOP)/6_final.v $(CORR)/6_final.v)
	$(call own_check,scan_shift_top,timeout 3h python3 scripts/scan_shift_sim.py $(TOP)/6_final.v $(CORR)/6_final.v --top cmc_top --clocks clk ring_clk --cycles $(TOP_SHIFT_CYCLES) --model $(SRAM_MODELS))
	$(call own_check,strict_antenna,timeout 4h python3 scripts/strict_antenna.py $(TOP)/6_final.gds cmc_top --out $(OWN_LOGS)/strict_antenna)
	@if [ -f $(OWN_LOGS)/failed_top ]; then echo "check-own-top: FAIL"; exit 1; fi
	@echo "check-own-top: PASS"
