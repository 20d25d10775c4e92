# Sign-off of both levels from their GDS, and the project's own checks on the final results

OWN_LOGS := build/own_checks
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: signoff check-own

# Every level to GDS, then both sign-off runs and the own checks. A failing step does not stop the
# ones after it, so that one run lists every miss.
signoff: route final gds views top-gds
	status=0; \
	signoff run signoff/cmc_corr.toml -D build=$(CORR) || status=1; \
	signoff run signoff/cmc_top.toml -D build=$(TOP) -D corr=$(CORR) || status=1; \
	$(MAKE) check-own || status=1; \
	exit $$status

# One line a check, its log under $(OWN_LOGS)
define own_check
	@if $(2) > $(OWN_LOGS)/$(1).log 2>&1; then \
	  echo "PASS  $(1)"; \
	else \
	  echo "FAIL  $(1), see $(OWN_LOGS)/$(1).log"; \
	  touch $(OWN_LOGS)/failed; \
	fi
endef

# The own checks on the results that exist.
# The scan shift counts the partition's flops once, though the top holds four copies, so the top's
# run is given its cycles. Each of its clk chains carries four partition chains, about 3,300 flops.
# The partition's outline was sized at placement, before the tree and repair add about seven points
# of utilisation, so that database gives its utilisation.
TOP_SHIFT_CYCLES := 5000

check-own:
	@rm -rf $(OWN_LOGS)
	@mkdir -p $(OWN_LOGS)
	$(call own_check,four_state_rtl,timeout 30m python3 scripts/four_state_sim.py)
	$(call own_check,four_state_netlist,timeout 2h python3 scripts/four_state_sim.py --netlist $(TOP)/6_final.v $(CORR)/6_final.v)
	$(call own_check,scan_shift_corr,timeout 2h python3 scripts/scan_shift_sim.py $(CORR)/6_final.v --top cmc_corr --model $(SRAM_MODELS))
	$(call own_check,scan_shift_top,timeout 3h python3 scripts/scan_shift_sim.py $(TOP)/6_final.v $(CORR)/6_final.v --top cmc_top --clocks clk ring_clk --cycles $(TOP_SHIFT_CYCLES) --model $(SRAM_MODELS))
	$(call own_check,flat_timing,timeout 4h python3 scripts/flat_timing.py --top-netlist $(TOP)/6_final.v --corr-netlist $(CORR)/6_final.v --top-spef '$(TOP)/6_final_{corner}.spef' --corr-spef '$(CORR)/6_final_{corner}.spef' --jobs 3 --out $(OWN_LOGS)/flat_timing)
	$(call own_check,top_floorplan,timeout 10m openroad -python -exit scripts/check_top_floorplan.py $(TOP)/6_final.odb $(CORR)/3_global.odb)
	$(call own_check,strict_antenna,timeout 4h python3 scripts/strict_antenna.py $(TOP)/6_final.gds cmc_top --out $(OWN_LOGS)/strict_antenna)
	$(call own_check,clock_rule,timeout 10m openroad -python -exit scripts/check_clock_rule.py $(CORR)/6_final.odb)
	@if [ -f $(OWN_LOGS)/failed ]; then echo "check-own: FAIL"; exit 1; fi
	@echo "check-own: PASS"
