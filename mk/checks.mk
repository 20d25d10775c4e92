# Clock trunk rule and scan chains on either level's database, each with its log under $(CHECK_DIR)
# Example: make check-clock-rule-top TOP_DB=build/cmc_top_h/6_final.odb

CHECK_DIR ?= build/checks
CORR_DB ?= $(CORR)/6_final.odb
TOP_DB ?= $(TOP)/6_final.odb
CORR_NETLIST ?= $(CORR)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v

.PHONY: check-clock-rule-corr check-clock-rule-top check-clock-rule-bad check-scan-chains-corr check-scan-chains-top \
  check-scan-shift-corr check-scan-shift-top

check-clock-rule-corr:
	@mkdir -p $(CHECK_DIR)
	timeout 10m openroad -python -exit scripts/check_clock_rule.py $(CORR_DB) 2>&1 | tee $(CHECK_DIR)/clock_rule_corr.log

check-clock-rule-top:
	@mkdir -p $(CHECK_DIR)
	timeout 10m openroad -python -exit scripts/check_clock_rule.py $(TOP_DB) 2>&1 | tee $(CHECK_DIR)/clock_rule_top.log

# The clock rule on a spoiled copy of the partition: scripts/bad_trunk_db.py puts a Metal3 detour on one
# passing trunk net and a narrow Metal4 stub on another, far from their pins. The target passes only
# when the check fails and names both nets with those misses.
check-clock-rule-bad:
	@mkdir -p $(CHECK_DIR)
	timeout 10m openroad -python -exit scripts/bad_trunk_db.py $(CORR_DB) $(CHECK_DIR)/bad_trunk.odb 2>&1 \
	  | tee $(CHECK_DIR)/bad_trunk.log
	test $$(grep -c '^bad trunk: ' $(CHECK_DIR)/bad_trunk.log) -eq 2
	if timeout 10m openroad -python -exit scripts/check_clock_rule.py $(CHECK_DIR)/bad_trunk.odb \
	    > $(CHECK_DIR)/clock_rule_bad.log 2>&1; then echo "clock rule: the spoiled copy passed"; exit 1; fi
	grep '^bad trunk: ' $(CHECK_DIR)/bad_trunk.log | while read -r _ _ net kind layer _; do \
	  net="$$net" miss="FAIL.* $$kind $$layer " awk '$$1 == ENVIRON["net"] && $$0 ~ ENVIRON["miss"] { hit = 1 } \
	    END { exit !hit }' $(CHECK_DIR)/clock_rule_bad.log || { echo "clock rule: missed $$kind $$layer on $$net"; exit 1; }; \
	  echo "clock rule: caught $$kind $$layer on $$net"; \
	done

# The top's chains run through the partition's, so the top target reads both databases
check-scan-chains-corr:
	@mkdir -p $(CHECK_DIR)
	timeout 10m openroad -python -exit scripts/check_scan_chains.py $(CORR_DB) 2>&1 | tee $(CHECK_DIR)/scan_chains_corr.log

check-scan-chains-top:
	@mkdir -p $(CHECK_DIR)
	timeout 10m openroad -python -exit scripts/check_scan_chains.py $(TOP_DB) $(CORR_DB) 2>&1 | tee $(CHECK_DIR)/scan_chains_top.log

check-scan-shift-corr:
	@mkdir -p $(CHECK_DIR)
	timeout 2h python3 scripts/scan_shift_sim.py $(CORR_NETLIST) --top cmc_corr --model $(SRAM_MODELS) 2>&1 \
	  | tee $(CHECK_DIR)/scan_shift_corr.log

check-scan-shift-top:
	@mkdir -p $(CHECK_DIR)
	timeout 3h python3 scripts/scan_shift_sim.py $(TOP_NETLIST) $(CORR_NETLIST) --top cmc_top --clocks clk ring_clk \
	  --cycles $(TOP_SHIFT_CYCLES) --model $(SRAM_MODELS) 2>&1 | tee $(CHECK_DIR)/scan_shift_top.log
