# Idle power of the final database
.PHONY: idle-power idle-power-fails power-breakdown power-breakdown-fails

# Idle to full-load standard-cell power at the typical corner, from sign-off's power
# check over the bench's idle and workload windows (signoff/mrc_power.toml)
POWER_RESULTS ?= $(RESULTS)
POWER_BUILD   ?= $(BUILD)/power
idle-power: final
	scripts/idle_power.sh --results $(POWER_RESULTS) --build $(POWER_BUILD) -j $(NUM_CORES)

# The judge must reject an idle figure that comes from another run
idle-power-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/idle_power.sh --reports tests/cases/idle_power_wrong_run > $(BUILD)/checks/idle_power_wrong_run.log 2>&1; \
	status=$$?; cat $(BUILD)/checks/idle_power_wrong_run.log; \
	if [ $$status -eq 2 ] && grep -q '^FAIL idle_power_ratio' $(BUILD)/checks/idle_power_wrong_run.log \
		&& grep -q 'the power comes from the run test=workload, not test=idle' $(BUILD)/checks/idle_power_wrong_run.log; then \
		echo "idle-power-fails: the report of the wrong run was rejected"; \
	else echo "idle-power-fails: expected exit 2 with the workload report as idle, got $$status"; exit 1; fi

# Standard-cell power by group, of the last idle-power measurement
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_BUILD)/idle/layout/final.v \
		--run idle=$(POWER_BUILD)/idle/power/instances.tsv --run workload=$(POWER_BUILD)/workload/power/instances.tsv

# The breakdown must refuse a power table that was cut off
power-breakdown-fails:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/power_breakdown.py --netlist tests/cases/power_breakdown/mrc_small.v \
		--run idle=tests/cases/power_breakdown/idle_cut_off.tsv > $(BUILD)/checks/power_breakdown_cut_off.log 2>&1; \
	status=$$?; cat $(BUILD)/checks/power_breakdown_cut_off.log; \
	if [ $$status -eq 2 ] && grep -q '1 netlist instances have no power' $(BUILD)/checks/power_breakdown_cut_off.log; then \
		echo "power-breakdown-fails: the table that was cut off was refused"; \
	else echo "power-breakdown-fails: expected exit 2 with the table cut off, got $$status"; exit 1; fi

# Standby ratio of the clock-tree database, an estimate before routing
# (scripts/cts_power.sh: sign-off's pin activity, OpenSTA at TT, placement parasitics)
.PHONY: cts-power cts-power-fails
cts-power: cts
	scripts/cts_power.sh --stage 4_cts --build $(BUILD)/cts_power -j $(NUM_CORES)

# The conversion must refuse a power table with an instance that the netlist lacks
cts-power-fails:
	@rm -rf $(BUILD)/checks/cts_power_bad && mkdir -p $(BUILD)/checks && cp -r tests/cases/cts_power $(BUILD)/checks/cts_power_bad
	@$(PYTHON) scripts/cts_power.py $(BUILD)/checks/cts_power_bad > $(BUILD)/checks/cts_power_bad.log 2>&1; status=$$?; \
	cat $(BUILD)/checks/cts_power_bad.log; \
	if [ $$status -eq 1 ] && grep -q '1 instances of the power table are not in the netlist' $(BUILD)/checks/cts_power_bad.log; then \
		echo "cts-power-fails: the table with a missing instance was refused"; \
	else echo "cts-power-fails: expected exit 1 naming the missing instance, got $$status"; exit 1; fi
