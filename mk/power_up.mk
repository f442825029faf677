# Power-up from random register state

POWER_UP_DIR := $(BUILD)/power_up

.PHONY: test-power-up test-power-up-failures test-power-up-scan-failures

test-power-up:
	@scripts/power_up_test.sh --jobs $(THREADS) --seeds 800 $(POWER_UP_DIR)/rtl

# The RTL from before the core waited for the APB reset must fail in every case and at both
# depths, and only on STATUS after power-up.
test-power-up-failures:
	@mkdir -p $(POWER_UP_DIR)
	@$(call expect_failure,power_up,$(POWER_UP_DIR)/capture_before_reset.log,after power-up,\
	  scripts/power_up_test.sh --jobs $(THREADS) --cases "A B" --patch tests/cases/power_up/capture_before_reset.patch $(POWER_UP_DIR)/capture_before_reset)
	@grep "^power_up case" $(POWER_UP_DIR)/capture_before_reset.log
	@if grep -q "^power_up case .* 0 failures" $(POWER_UP_DIR)/capture_before_reset.log; then \
	  echo "power_up: a case passed on the bad RTL"; exit 1; fi
	@if grep "^FAIL" $(POWER_UP_DIR)/capture_before_reset.log | grep -v "after power-up"; then \
	  echo "power_up: the bad RTL failed for another reason too"; exit 1; fi

# The RTL that waits only while the core sees presetn low must fail case F at both depths, on
# STATUS after power-up and only where the core reset ends before presetn falls.
test-power-up-scan-failures:
	@mkdir -p $(POWER_UP_DIR)
	@$(call expect_failure,power_up,$(POWER_UP_DIR)/capture_after_scan.log,after power-up,\
	  scripts/power_up_test.sh --jobs $(THREADS) --cases F --seeds 300 --patch tests/cases/power_up_scan/capture_after_scan.patch $(POWER_UP_DIR)/capture_after_scan)
	@grep "^power_up case" $(POWER_UP_DIR)/capture_after_scan.log
	@if grep -q "^power_up case .* 0 failures" $(POWER_UP_DIR)/capture_after_scan.log; then \
	  echo "power_up: case F passed at a depth on the bad RTL"; exit 1; fi
	@if grep "^FAIL" $(POWER_UP_DIR)/capture_after_scan.log | grep -v "after power-up.*; *core first,"; then \
	  echo "power_up: the bad RTL failed for another reason or in another order too"; exit 1; fi
