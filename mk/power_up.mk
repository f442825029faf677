# Power-up from random register state

POWER_UP_DIR := $(BUILD)/power_up

.PHONY: test-power-up test-power-up-failures

test-power-up:
	@scripts/power_up_test.sh --jobs $(THREADS) $(POWER_UP_DIR)/rtl

# The RTL from before the core waited for the APB reset must fail in every case and at both
# depths, and only on STATUS after power-up.
test-power-up-failures:
	@mkdir -p $(POWER_UP_DIR)
	@$(call expect_failure,power_up,$(POWER_UP_DIR)/capture_before_reset.log,after power-up,\
	  scripts/power_up_test.sh --jobs $(THREADS) --rtl tests/cases/power_up $(POWER_UP_DIR)/capture_before_reset)
	@grep "^power_up case" $(POWER_UP_DIR)/capture_before_reset.log
	@if grep -q "^power_up case .* 0 failures" $(POWER_UP_DIR)/capture_before_reset.log; then \
	  echo "power_up: a case passed on the bad RTL"; exit 1; fi
	@if grep "^FAIL" $(POWER_UP_DIR)/capture_before_reset.log | grep -v "after power-up"; then \
	  echo "power_up: the bad RTL failed for another reason too"; exit 1; fi
