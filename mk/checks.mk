# Own sign-off scripts, for what signoff does not check

CHECKS_DIR    := $(BUILD)/checks
BAD_DIR       := $(CHECKS_DIR)/bad

# The sign-off run sets CHECK_DB to the final database, and CHECK_SPEF to its
# parasitics if they should not be extracted again.
CHECK_DB      ?= $(FLOW_DIR)/3_place.odb
CHECK_SPEF    ?=
START_DB      ?= $(FLOW_DIR)/2_1_scan.odb
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
RESET_NETLIST ?= $(NETLIST)
FLUSH_NETLIST := $(CHECKS_DIR)/$(notdir $(basename $(CHECK_DB))).v

CHECK_OPENROAD := env $(OR_ENV) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) -exit -no_init -threads $(THREADS)

# $(call own_check,NAME,LOG,COMMAND) keeps the output in LOG, shows the lines
# that start with NAME, and fails unless COMMAND exits 0 and prints NAME: PASS.
own_check = { $(3); } > $(2) 2>&1; status=$$?; grep "^$(1):" $(2); \
  if [ $$status -ne 0 ] || ! grep -q "^$(1): PASS" $(2); then echo "$(1): FAIL, see $(2)"; exit 1; fi

# $(call expect_failure,NAME,LOG,PATTERN,COMMAND) passes only if COMMAND fails
# and its output matches PATTERN, so that a crash does not count.
expect_failure = if { $(4); } > $(2) 2>&1; then echo "$(1) passed a bad input, see $(2)"; exit 1; fi; \
  if ! grep -q "$(3)" $(2); then echo "$(1) failed for another reason, see $(2)"; exit 1; fi; \
  echo "$(1) failed on its bad input as it must:"; grep "$(3)" $(2) | head -n 3

OWN_CHECKS := check-scan-flush check-reset-x check-groups check-slvt check-outline check-clock-slew \
  check-sram-hold

.PHONY: own-checks $(OWN_CHECKS) check-own-failures-signoff

# Every check runs, and the target fails if any one did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Scan flush through every chain of the database's netlist
check-scan-flush:
	@mkdir -p $(CHECKS_DIR)
	@$(call own_check,scan_flush,$(CHECKS_DIR)/scan_flush.log,\
	  env FLUSH_DB=$(CHECK_DB) FLUSH_NETLIST=$(FLUSH_NETLIST) FLUSH_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -exit -no_init scripts/scan_flush.tcl && \
	  env PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_flush.sh $(FLUSH_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_flush)

# Control outputs after reset, four-state, on the synthesized netlist
check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@$(call own_check,reset_x,$(CHECKS_DIR)/reset_x.log,\
	  env PLATFORM_DIR=$(PLATFORM_DIR) scripts/reset_x_check.sh $(RESET_NETLIST) $(CHECKS_DIR)/reset_x)

# Scheduler loop and ISP stage groups in each sign-off mode
check-groups:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  ( $(call own_check,report_groups,$(CHECKS_DIR)/report_groups_$$mode.log,\
	    env CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(CHECK_OPENROAD) scripts/report_groups.tcl) ) || failed=1; \
	done; \
	exit $$failed

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@$(call own_check,slvt_share,$(CHECKS_DIR)/slvt_share.log,\
	  env CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit -no_init scripts/slvt_share.tcl)

# The starting utilization is read from the scan database, the outline from both.
check-outline:
	@mkdir -p $(CHECKS_DIR)
	@$(call own_check,outline,$(CHECKS_DIR)/outline_start.log,\
	  env OUTLINE_DB=$(START_DB) OUTLINE_STAGE=start $(OPENROAD) -exit -no_init scripts/outline.tcl)
	@$(call own_check,outline,$(CHECKS_DIR)/outline_final.log,\
	  env OUTLINE_DB=$(CHECK_DB) OUTLINE_STAGE=final $(OPENROAD) -exit -no_init scripts/outline.tcl)

# Clock tree slew in each sign-off mode, at both corners
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  ( $(call own_check,clock_slew,$(CHECKS_DIR)/clock_slew_$$mode.log,\
	    env CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(CHECK_OPENROAD) scripts/clock_slew.tcl) ) || failed=1; \
	done; \
	exit $$failed

# Hold at the SRAM input pins at FF in each sign-off mode, one corner per session
check-sram-hold:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  ( $(call own_check,sram_hold,$(CHECKS_DIR)/sram_hold_$$mode.log,\
	    env CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc CHECK_CORNER=FF SPEF_DIR=$(CHECKS_DIR) $(CHECK_OPENROAD) \
	      scripts/sram_hold.tcl) ) || failed=1; \
	done; \
	exit $$failed

# Each script must fail on a bad input
check-own-failures-signoff:
	@mkdir -p $(BAD_DIR)
	@for bad in cut_scan_link sram_enable_high slvt_heavy tall_outline; do \
	  env GOOD_DB=$(CHECK_DB) CHAIN_LIST=$(SCAN_CHAINS) BAD_CASE=$$bad BAD_DB=$(BAD_DIR)/$$bad.odb \
	    $(OPENROAD) -exit -no_init tests/cases/broken_layout.tcl > $(BAD_DIR)/$$bad.make.log 2>&1 || \
	    { tail -n 5 $(BAD_DIR)/$$bad.make.log; exit 1; }; \
	done
	@$(call expect_failure,scan_flush,$(BAD_DIR)/scan_flush.log,chain 7 length [0-9]* FAIL,\
	  env FLUSH_DB=$(BAD_DIR)/cut_scan_link.odb FLUSH_NETLIST=$(BAD_DIR)/cut_scan_link.v FLUSH_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -exit -no_init scripts/scan_flush.tcl && \
	  env PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_flush.sh $(BAD_DIR)/cut_scan_link.v $(SCAN_CHAINS) \
	    $(BAD_DIR)/scan_flush)
	@$(call expect_failure,scan_flush,$(BAD_DIR)/scan_flush_sram.log,an SRAM chip enable was high,\
	  env FLUSH_DB=$(BAD_DIR)/sram_enable_high.odb FLUSH_NETLIST=$(BAD_DIR)/sram_enable_high.v FLUSH_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) -exit -no_init scripts/scan_flush.tcl && \
	  env PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_flush.sh $(BAD_DIR)/sram_enable_high.v $(SCAN_CHAINS) \
	    $(BAD_DIR)/scan_flush_sram)
	@awk '/^chain / { chain = $$2 } chain == 7 && /^  / && !done { print "  spare_x00_y00_flop_0"; done = 1; next } { print }' \
	  $(SCAN_CHAINS) > $(BAD_DIR)/spare_in_chain.txt
	@$(call expect_failure,scan_flush,$(BAD_DIR)/scan_flush_spare.log,unused spare flop spare_x00_y00_flop_0 is listed,\
	  env FLUSH_DB=$(CHECK_DB) FLUSH_NETLIST=$(BAD_DIR)/spare_in_chain.v FLUSH_CHAINS=$(BAD_DIR)/spare_in_chain.txt \
	    $(OPENROAD) -exit -no_init scripts/scan_flush.tcl)
	@$(call expect_failure,reset_x,$(BAD_DIR)/reset_x.log,reset_x: FAIL [0-9]* control outputs unknown,\
	  env PLATFORM_DIR=$(PLATFORM_DIR) scripts/reset_x_check.sh $(RESET_NETLIST) $(BAD_DIR)/reset_x +skip_core_reset)
	@$(call expect_failure,report_groups,$(BAD_DIR)/report_groups.log,touches a path of sched_loop,\
	  env CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/sched_false_path.sdc $(CHECK_OPENROAD) scripts/report_groups.tcl)
	@$(call expect_failure,slvt_share,$(BAD_DIR)/slvt_share.log,slvt_share: FAIL SLVT,\
	  env CHECK_DB=$(BAD_DIR)/slvt_heavy.odb $(OPENROAD) -exit -no_init scripts/slvt_share.tcl)
	@$(call expect_failure,outline,$(BAD_DIR)/outline.log,the wide side is vertical,\
	  env OUTLINE_DB=$(BAD_DIR)/tall_outline.odb OUTLINE_STAGE=final $(OPENROAD) -exit -no_init scripts/outline.tcl)
	@$(call expect_failure,clock_slew,$(BAD_DIR)/clock_slew.log,over the -clock_path limit,\
	  env CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/clock_path_limit.sdc $(CHECK_OPENROAD) scripts/clock_slew.tcl)
	@$(call expect_failure,sram_hold,$(BAD_DIR)/sram_hold.log,sram_hold: FAIL sram_clock_late FF .* under 5.0 ps,\
	  env CHECK_DB=$(CHECK_DB) CHECK_SDC=tests/cases/sram_clock_late.sdc CHECK_CORNER=FF SPEF_DIR=$(BAD_DIR) \
	    $(CHECK_OPENROAD) scripts/sram_hold.tcl)
