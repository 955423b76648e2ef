# Drift threshold boundary bench in Verilator (the same bench counts in sign-off's
# coverage and mutants as an extra bench)
.PHONY: threshold-bench threshold-bench-fails

threshold-bench:
	scripts/threshold_bench.sh

# The bench must catch a drift flag that is set only above the threshold
threshold-bench-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/threshold_bench.sh --patch tests/faults/drift_threshold_strict.patch \
		--build $(BUILD)/checks/threshold_bad > $(BUILD)/checks/threshold_bad.log; \
	status=$$?; cat $(BUILD)/checks/threshold_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^ERROR cycle [0-9]+: rank [0-7]: 0 update streams and 0 done notices after its (read|write) filter ended at \|acc\| = [0-9]+, equal to the threshold' $(BUILD)/checks/threshold_bad.log; then \
		echo "threshold-bench-fails: the flag set only above the threshold was caught"; \
	else echo "threshold-bench-fails: expected exit 1 with a rank at the threshold not retrained, got $$status"; exit 1; fi
