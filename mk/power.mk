# Idle power of the final database
.PHONY: idle-power idle-power-fails

# Idle to full-load standard-cell power at the typical corner, from gate-level runs of the bench
POWER_ODB  ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)
idle-power: final
	scripts/idle_power.sh $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(POWER_ODB)

# The judge must reject a power report that was cut off
idle-power-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/idle_power.sh --reports tests/cases/idle_power_truncated > $(BUILD)/checks/idle_power_truncated.log 2>&1; \
	status=$$?; cat $(BUILD)/checks/idle_power_truncated.log; \
	if [ $$status -eq 2 ] && grep -q '^FAIL idle_power_ratio' $(BUILD)/checks/idle_power_truncated.log \
		&& grep -q 'workload_power.rpt: no Clock, Macro, Pad, Total line' $(BUILD)/checks/idle_power_truncated.log; then \
		echo "idle-power-fails: the truncated report was rejected"; \
	else echo "idle-power-fails: expected exit 2 with the truncated workload report, got $$status"; exit 1; fi
