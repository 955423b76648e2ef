# Lock-step simulation of release 1.0 against the working RTL
.PHONY: lockstep lockstep-fails

lockstep:
	scripts/lockstep.sh

# The comparison must catch a port gate that a notice post no longer opens, which
# loses the notice when the port is otherwise idle
lockstep-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/lockstep.sh --patch tests/cases/lockstep_port_no_post.patch \
		--build $(BUILD)/checks/lockstep_bad > $(BUILD)/checks/lockstep_bad.log; \
	status=$$?; cat $(BUILD)/checks/lockstep_bad.log; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL lockstep: (internal )?[a-z0-9_]+ differs at ' $(BUILD)/checks/lockstep_bad.log; then \
		echo "lockstep-fails: the lost notice was caught"; \
	else echo "lockstep-fails: expected exit 1 with a differing port or notice flag, got $$status"; exit 1; fi

# It must also catch a ring count one step ahead of the rings' own counts, which
# the outputs alone did not show in four seeds
lockstep-fails: lockstep-fails-count
.PHONY: lockstep-fails-count
lockstep-fails-count:
	@mkdir -p $(BUILD)/checks
	@scripts/lockstep.sh --patch tests/cases/lockstep_ring_cycle_offset.patch --seeds 2 \
		--build $(BUILD)/checks/lockstep_count > $(BUILD)/checks/lockstep_count.log; \
	status=$$?; cat $(BUILD)/checks/lockstep_count.log; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL lockstep: internal ring [0-7] cycle count differs at ' $(BUILD)/checks/lockstep_count.log; then \
		echo "lockstep-fails: the shifted ring count was caught"; \
	else echo "lockstep-fails: expected exit 1 with a differing ring count, got $$status"; exit 1; fi
