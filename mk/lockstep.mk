# Lock-step simulation of release 1.1 against the working RTL
.PHONY: lockstep lockstep-fails lockstep-fails-notice lockstep-fails-count lockstep-fails-capture lockstep-fails-input

lockstep:
	scripts/lockstep.sh

# Each bad input is a patch of the working RTL that the comparison must catch.
# $(1) name, $(2) patch, $(3) extra arguments, $(4) expected failure line, $(5) what was caught
define lockstep_bad
	@mkdir -p $(BUILD)/checks
	@scripts/lockstep.sh --patch tests/cases/$(2) $(3) --build $(BUILD)/checks/lockstep_$(1) \
		> $(BUILD)/checks/lockstep_$(1).log; \
	status=$$?; cat $(BUILD)/checks/lockstep_$(1).log; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL lockstep: $(4) differs at ' $(BUILD)/checks/lockstep_$(1).log; then \
		echo "lockstep-fails: $(5) was caught"; \
	else echo "lockstep-fails: expected exit 1 with $(4) differing, got $$status"; exit 1; fi
endef

lockstep-fails: lockstep-fails-notice lockstep-fails-count lockstep-fails-capture lockstep-fails-input

# A port gate that a notice post no longer opens, which loses the notice when the
# port is otherwise idle
lockstep-fails-notice:
	$(call lockstep_bad,bad,lockstep_port_no_post.patch,,(internal )?[a-z0-9_]+,the lost notice)

# A shared ring count one step ahead, which the outputs alone did not show in four seeds
lockstep-fails-count:
	$(call lockstep_bad,count,lockstep_ring_cycle_offset.patch,--seeds 2,internal ring cycle count,the shifted ring count)

# A lane data gate that opens one edge late, on the captured valid: the data flops
# then take the next edge's pin value
lockstep-fails-capture:
	$(call lockstep_bad,capture,lockstep_capture_gate_late.patch,--seeds 2 --cycles 100000,internal lane [0-3] capture_data,the late data gate)

# An input register that loads on every open cycle, which only the compared input
# register shows
lockstep-fails-input:
	$(call lockstep_bad,input,lockstep_input_every_cycle.patch,--seeds 2 --cycles 100000,internal input_data,the input register loading without an accept)
