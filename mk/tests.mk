# Two-state reset simulation from random start states
.PHONY: two-state-reset two-state-reset-fails

two-state-reset:
	scripts/two_state_reset.sh

# The comparison must catch an update lane whose upd_valid has lost its reset, which
# the four-state simulation does not see
two-state-reset-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/two_state_reset.sh --patch tests/cases/two_state_no_upd_valid_reset.patch \
		--build $(BUILD)/checks/two_state_bad > $(BUILD)/checks/two_state_bad.log; \
	status=$$?; cat $(BUILD)/checks/two_state_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^  upd[0-3] differs' $(BUILD)/checks/two_state_bad.log; then \
		echo "two-state-reset-fails: the missing reset was caught"; \
	else echo "two-state-reset-fails: expected exit 1 with an update lane differing, got $$status"; exit 1; fi
