# Update lanes of the RTL against a generic gate netlist, in both upd_clk phases
.PHONY: gate-lane gate-lane-fails

gate-lane:
	scripts/gate_lane.sh

# The comparison must catch a beat register that loads in the stream's own phase, which
# the output registers sample at the edge at which it changes in one of the two phases
gate-lane-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/gate_lane.sh --patch tests/cases/gate_lane_beat_load_in_stream_phase.patch \
		--build $(BUILD)/checks/gate_lane_bad > $(BUILD)/checks/gate_lane_bad.log; \
	status=$$?; cat $(BUILD)/checks/gate_lane_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL gate_lane: upd_(valid|data)[0-3] differs at ' $(BUILD)/checks/gate_lane_bad.log; then \
		echo "gate-lane-fails: the beat register loading in the stream's phase was caught"; \
	else echo "gate-lane-fails: expected exit 1 with an update lane output differing, got $$status"; exit 1; fi
