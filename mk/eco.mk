# Repair of the routed partition on extracted parasitics

$(CORR)/6_2_eco.digest: $(CORR)/6_1_route.odb FORCE
	$(call digest,$< flow/extract.tcl flow/eco.tcl flow/rebuffer_chains.tcl flow/signoff_libs.tcl $(CORR_SDC_INPUTS) $(COMMON))

$(CORR)/6_2_eco.odb: $(CORR)/6_2_eco.digest
	$(OPENROAD_ENV) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(CORR)/logs/6_2_extract.log
	$(OPENROAD_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(CORR)/logs/6_2_eco.log

eco: $(CORR)/6_2_eco.odb

# Open nets after the ECO, found by extraction, routed again, then none may be left
$(CORR)/6_3_opens.digest: $(CORR)/6_2_eco.odb FORCE
	$(call digest,$< flow/extract.tcl flow/reroute_opens.tcl scripts/open_nets.py $(COMMON))

$(CORR)/6_3_opens.odb: $(CORR)/6_3_opens.digest
	$(OPENROAD_ENV) EXTRACT_INPUT=6_2_eco EXTRACT_DIR=opens $(OPENROAD) flow/extract.tcl 2>&1 | tee $(CORR)/logs/6_3_extract.log
	python3 scripts/open_nets.py $(CORR)/opens/nominal.spef --list $(CORR)/opens/open_nets.txt | tee $(CORR)/logs/6_3_opens_before.log
	$(OPENROAD_ENV) $(OPENROAD) flow/reroute_opens.tcl 2>&1 | tee $(CORR)/logs/6_3_opens.log
	$(OPENROAD_ENV) EXTRACT_INPUT=6_3_opens EXTRACT_DIR=opens_after $(OPENROAD) flow/extract.tcl 2>&1 | tee $(CORR)/logs/6_3_extract_after.log
	python3 scripts/open_nets.py $(CORR)/opens_after/nominal.spef --fail | tee $(CORR)/logs/6_3_opens_after.log

opens: $(CORR)/6_3_opens.odb

.PHONY: eco opens
