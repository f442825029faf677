# Spicebush-SRC build

BUILD        ?= build
NUM_CORES    ?= 8
THREADS      ?= $(NUM_CORES)
GATHER_DEPTH ?= 5
FLOW_SDC     ?= constraints/flow.sdc
MODE_SDCS    ?= constraints/func.sdc constraints/shift.sdc
RTL_FILES    ?= rtl/sr_pkg.sv $(filter-out rtl/sr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys
STAGE        := flow/stage.sh

SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
LOG_DIR      := $(BUILD)/logs
NETLIST      := $(SYNTH_DIR)/spicebush_src.v

# Flops must map to DFFHQN, whose scan twin is SDFH, and the RTL instantiates
# ICGx1 itself. The platform sets this list after the design config, so it goes
# on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# slow corner views, for reading netlists back and for the constraint checks
LIB_NLDM  := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeram_32x46.lib
CHECK_LIBS := $(SLOW_LIBS) $(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

ORFS_WORK    := $(abspath $(SYNTH_DIR)/orfs)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/spicebush_src/base/1_2_yosys.v
ORFS_MAKE    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))" FLOW_SDC=$(abspath $(FLOW_SDC)) \
  GATHER_DEPTH=$(GATHER_DEPTH) DONT_USE_CELLS="$(DONT_USE)"

OR_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) NETLIST=$(NETLIST) SYNTH_DIR=$(SYNTH_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR)
OR_RUN := env $(OR_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS)
OR_COMMON := flow/setup.tcl $(FLOW_SDC) constraints/common.sdc

# constraint check: database, SDC
export CHECK_LIBS
check_constraints = env CHECK_DB=$(1) CHECK_SDC=$(2) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_constraints.tcl

.PHONY: all synth floorplan scan pdn global-place scan-stitch repair place \
  check-floorplan-constraints check-placed-constraints check-placed test-check-placed \
  check-own-failures test-check-constraints ci-flow ci clean-flow

all: place check-placed

# synthesis
synth:
	@$(STAGE) $(NETLIST) $(LOG_DIR)/synth.log $(RTL_FILES) flow/config.mk flow/flatten.tcl -- \
	  sh -c 'rm -rf $(ORFS_WORK) && $(ORFS_MAKE) $(ORFS_NETLIST) && \
	  SYNTH_DIR=$(SYNTH_DIR) NETLIST=$(ORFS_NETLIST) LIB_FILES="$(SLOW_LIBS)" $(YOSYS) -c flow/flatten.tcl && \
	  cp $(ORFS_WORK)/reports/asap7/spicebush_src/base/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt'

# floorplan, scan flops, power grid
floorplan: synth
	@$(STAGE) $(FLOW_DIR)/1_floorplan.odb $(LOG_DIR)/1_floorplan.log $(NETLIST) $(OR_COMMON) flow/floorplan.tcl \
	  flow/spares.tcl -- \
	  $(OR_RUN) flow/floorplan.tcl

check-floorplan-constraints: floorplan
	@$(STAGE) $(FLOW_DIR)/1_floorplan.constraints.ok $(LOG_DIR)/1_floorplan_constraints.log \
	  $(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC) constraints/common.sdc scripts/check_constraints.tcl -- \
	  sh -c '$(call check_constraints,$(FLOW_DIR)/1_floorplan.odb,$(FLOW_SDC)) && touch $(FLOW_DIR)/1_floorplan.constraints.ok'

scan: floorplan check-floorplan-constraints
	@$(STAGE) $(FLOW_DIR)/2_1_scan.odb $(LOG_DIR)/2_1_scan.log $(FLOW_DIR)/1_floorplan.odb $(OR_COMMON) \
	  flow/clock_domain.tcl flow/scan_swap.tcl -- \
	  $(OR_RUN) flow/scan_swap.tcl

pdn: scan
	@$(STAGE) $(FLOW_DIR)/2_2_pdn.odb $(LOG_DIR)/2_2_pdn.log $(FLOW_DIR)/2_1_scan.odb $(OR_COMMON) flow/pdn.tcl -- \
	  $(OR_RUN) flow/pdn.tcl

# placement, scan stitching, repair
global-place: pdn
	@$(STAGE) $(FLOW_DIR)/3_1_global_place.odb $(LOG_DIR)/3_1_global_place.log $(FLOW_DIR)/2_2_pdn.odb \
	  $(OR_COMMON) flow/place.tcl -- \
	  $(OR_RUN) flow/place.tcl

scan-stitch: global-place
	@$(STAGE) $(FLOW_DIR)/3_2_scan_stitch.odb $(LOG_DIR)/3_2_scan_stitch.log $(FLOW_DIR)/3_1_global_place.odb \
	  $(SYNTH_DIR)/synchronizer_cells.txt $(OR_COMMON) flow/clock_domain.tcl flow/scan_stitch.tcl -- \
	  $(OR_RUN) flow/scan_stitch.tcl

repair: scan-stitch
	@$(STAGE) $(FLOW_DIR)/3_place.odb $(LOG_DIR)/3_3_repair.log $(FLOW_DIR)/3_2_scan_stitch.odb $(OR_COMMON) \
	  flow/repair.tcl -- \
	  $(OR_RUN) flow/repair.tcl

# The placed design is checked against the flow SDC and both sign-off modes.
check-placed-constraints: repair
	@for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  $(STAGE) $(FLOW_DIR)/3_place.$$name.ok $(LOG_DIR)/3_place_constraints_$$name.log \
	    $(FLOW_DIR)/3_place.odb $$sdc constraints/common.sdc scripts/check_constraints.tcl -- \
	    sh -c "$(call check_constraints,$(FLOW_DIR)/3_place.odb,$$sdc) && touch $(FLOW_DIR)/3_place.$$name.ok" \
	    || exit 1; \
	done

place: repair check-placed-constraints

# floorplan and scan targets of the placed design
check-placed: place
	@env $(OR_ENV) PLACED_DB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  scripts/check_placed.tcl > $(LOG_DIR)/check_placed.log 2>&1 || \
	  { grep -E "^FAIL|Error" $(LOG_DIR)/check_placed.log; echo "check_placed: FAILED"; exit 1; }
	@grep -E "^(utilization|SLVT|chains|spares|check_placed)" $(LOG_DIR)/check_placed.log

# The placed-design check must fail on a flipped bank, a pin off its edge, a
# die off the frozen outline and a spare that is not fixed.
test-check-placed: place
	@for bad in flipped_bank moved_pin wide_die loose_spare; do \
	  env PLACED_DB=$(FLOW_DIR)/3_place.odb BAD_CASE=$$bad BAD_DB=$(FLOW_DIR)/bad_$$bad.odb \
	    $(OPENROAD) -exit -no_init tests/cases/misplaced.tcl > $(LOG_DIR)/bad_$$bad.log 2>&1 || \
	    { tail -n 5 $(LOG_DIR)/bad_$$bad.log; exit 1; }; \
	  if env $(OR_ENV) PLACED_DB=$(FLOW_DIR)/bad_$$bad.odb $(OPENROAD) -exit -no_init scripts/check_placed.tcl \
	      > $(LOG_DIR)/check_placed_$$bad.log 2>&1; then \
	    echo "check_placed passed the bad case $$bad"; exit 1; \
	  fi; \
	  echo "check_placed failed on $$bad as it must:"; grep "^FAIL" $(LOG_DIR)/check_placed_$$bad.log; \
	done

# The constraint check must fail on each bad SDC.
test-check-constraints: place
	@for bad in tests/cases/constraints/*.sdc; do \
	  name=$$(basename $$bad .sdc); \
	  if $(call check_constraints,$(FLOW_DIR)/3_place.odb,$$bad) > $(LOG_DIR)/bad_sdc_$$name.log 2>&1; then \
	    echo "check_constraints passed the bad SDC $$name"; exit 1; \
	  fi; \
	  grep -q "^check_constraints: FAIL" $(LOG_DIR)/bad_sdc_$$name.log || \
	    { echo "check_constraints stopped on $$name for another reason"; tail -n 5 $(LOG_DIR)/bad_sdc_$$name.log; exit 1; }; \
	  echo "check_constraints failed on $$name as it must"; \
	done

check-own-failures: test-check-placed test-check-constraints check-own-failures-signoff

ci-flow: place check-placed test-check-placed

ci:
	scripts/ci.sh

include mk/checks.mk
include mk/power_up.mk

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(LOG_DIR)

# clock tree, routing, ECO and final views
VIEWS_DIR := $(BUILD)/views

.PHONY: cts global-route route eco final views write-views check-views-sdc-failures signoff

cts: place
	@$(STAGE) $(FLOW_DIR)/4_cts.odb $(LOG_DIR)/4_cts.log $(FLOW_DIR)/3_place.odb $(OR_COMMON) flow/cts.tcl -- \
	  $(OR_RUN) flow/cts.tcl

global-route: cts
	@$(STAGE) $(FLOW_DIR)/5_1_global_route.odb $(LOG_DIR)/5_1_global_route.log $(FLOW_DIR)/4_cts.odb $(OR_COMMON) \
	  flow/global_route.tcl -- \
	  $(OR_RUN) flow/global_route.tcl

# Detailed routing may take more threads than the other stages
# (ROUTE_THREADS), and may be ended after ROUTE_END_ITER of the router's
# iterations, with what it has not repaired left in the database.
ROUTE_THREADS  ?= $(THREADS)
ROUTE_END_ITER ?=

route: global-route
	@$(STAGE) $(FLOW_DIR)/5_route.odb $(LOG_DIR)/5_route.log $(FLOW_DIR)/5_1_global_route.odb $(OR_COMMON) \
	  flow/route.tcl -- \
	  env ROUTE_END_ITER=$(ROUTE_END_ITER) $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OR_RUN)) flow/route.tcl

# ECO_SKIP=1 passes the routed database to the final stage unchanged;
# otherwise flow/eco.sh runs up to ECO_ROUNDS rounds of repair.
ECO_SKIP ?= 0
ECO_ROUNDS ?= 3

eco: route
	@$(STAGE) $(FLOW_DIR)/5_eco.odb $(LOG_DIR)/5_eco.log $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef \
	  $(FLOW_DIR)/5_route_drc.rpt $(OR_COMMON) flow/eco.sh flow/eco.tcl -- \
	  env ECO_SKIP=$(ECO_SKIP) ECO_ROUNDS=$(ECO_ROUNDS) FLOW_DIR=$(FLOW_DIR) OPENROAD_RUN="$(OR_RUN)" sh flow/eco.sh

final: eco
	@$(STAGE) $(FLOW_DIR)/6_final.gds $(LOG_DIR)/6_final.log $(FLOW_DIR)/5_eco.odb $(OR_COMMON) flow/final.tcl -- \
	  $(OR_RUN) flow/final.tcl

# Hand-off views. write-views writes them from the final database as it
# stands, and views brings the layout up to date first. Each Liberty model is
# written in a session of its own, with one corner loaded and the mode's SDC
# without its set_driving_cell. The standalone SDC of each mode and corner is
# written from the committed one, and both are timed on the final database,
# one session each, where they must give the same figures.
VIEW_MODES      := func shift
VIEW_CORNERS    := ss ff
VIEW_SPEF       := $(VIEWS_DIR)/spicebush_src.spef
VIEW_CHAINS     := $(VIEWS_DIR)/spicebush_src_chains.txt
VIEW_SDC_CHECKS := $(CHECKS_DIR)/views

views: final
	@$(MAKE) --no-print-directory write-views

write-views:
	@mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_DIR)/model
	@cp $(MODE_SDCS) constraints/common.sdc $(VIEWS_DIR)/constraints/
	@cp $(MODE_SDCS) $(VIEWS_DIR)/model/
	@sed '/^set_driving_cell/d' constraints/common.sdc > $(VIEWS_DIR)/model/common.sdc
	@if grep -q set_driving_cell $(VIEWS_DIR)/model/common.sdc; then \
	  echo "views: set_driving_cell is left in $(VIEWS_DIR)/model/common.sdc"; exit 1; fi
	@$(STAGE) $(VIEW_CHAINS) $(LOG_DIR)/7_views.log $(FLOW_DIR)/6_final.odb flow/views.tcl flow/clock_domain.tcl -- \
	  env $(OR_ENV) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views.tcl
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    view=$(VIEWS_DIR)/spicebush_src_$${mode}_$$corner; \
	    $(STAGE) $$view.lib $(LOG_DIR)/7_model_$${mode}_$$corner.log $(FLOW_DIR)/6_final.odb $(VIEW_SPEF) \
	      $(VIEWS_DIR)/model/$$mode.sdc $(VIEWS_DIR)/model/common.sdc flow/timing_model.tcl flow/corner_libs.tcl -- \
	      env $(OR_ENV) MODEL_CORNER=$$corner MODEL_MODE=$$mode MODEL_SDC=$(VIEWS_DIR)/model/$$mode.sdc \
	      MODEL_SPEF=$(VIEW_SPEF) MODEL_CLOCKS=$$view.clocks.rpt MODEL_FILE=$$view.lib \
	      $(OPENROAD) -exit -no_init -threads $(THREADS) flow/timing_model.tcl || exit 1; \
	  done; \
	done
	@mkdir -p $(VIEW_SDC_CHECKS)
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    view=$(VIEWS_DIR)/spicebush_src_$${mode}_$$corner.sdc; \
	    figures=$(VIEW_SDC_CHECKS)/$${mode}_$$corner; \
	    $(STAGE) $$view $(LOG_DIR)/7_sdc_$${mode}_$$corner.log $(FLOW_DIR)/6_final.odb $(VIEW_SPEF) \
	      constraints/$$mode.sdc constraints/common.sdc scripts/standalone_sdc.tcl flow/corner_libs.tcl -- \
	      env $(OR_ENV) SDC_CORNER=$$corner SDC_FILE=constraints/$$mode.sdc SDC_SPEF=$(VIEW_SPEF) \
	      SDC_STANDALONE=$$view SDC_FIGURES=$$figures.committed.txt \
	      $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/standalone_sdc.tcl || exit 1; \
	    $(STAGE) $$figures.standalone.txt $(LOG_DIR)/7_sdc_$${mode}_$${corner}_read.log $(FLOW_DIR)/6_final.odb \
	      $(VIEW_SPEF) $$view scripts/standalone_sdc.tcl flow/corner_libs.tcl -- \
	      env $(OR_ENV) SDC_CORNER=$$corner SDC_FILE=$$view SDC_SPEF=$(VIEW_SPEF) SDC_FIGURES=$$figures.standalone.txt \
	      $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/standalone_sdc.tcl || exit 1; \
	    scripts/check_standalone_sdc.sh $$view $$figures.committed.txt $$figures.standalone.txt || exit 1; \
	  done; \
	done
	@cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/spicebush_src.gds
	@cp $(FLOW_DIR)/6_final.lef $(VIEWS_DIR)/spicebush_src.lef
	@cp $(FLOW_DIR)/6_final.v $(VIEWS_DIR)/spicebush_src.v
	@cat $(VIEWS_DIR)/*.clocks.rpt | grep -v "^#"

# Table of the spare clusters in the integration notes, from the final
# database unless SPARE_DB names another. SPARE_RUN names the run for the
# table's title.
SPARE_DB  ?= $(FLOW_DIR)/6_final.odb
SPARE_RUN ?=

.PHONY: spare-table
spare-table:
	@env SPARE_DB=$(SPARE_DB) SPARE_RUN="$(SPARE_RUN)" SPARE_DOC=doc/integration.rst \
	  $(OPENROAD) -exit -no_init scripts/spare_table.tcl

# The standalone SDC check must fail on a file that sources another, one that
# names a path, one that leaves a port delay to the session's clock arrival,
# and a copy of the func SDC at SS with the fill budget cut by 10 ps.
check-views-sdc-failures:
	@mkdir -p $(VIEW_SDC_CHECKS)/bad
	@$(call expect_failure,standalone_sdc,$(VIEW_SDC_CHECKS)/bad/sourced.log,reads another file,\
	  scripts/check_standalone_sdc.sh tests/cases/standalone_sdc/sourced.sdc)
	@$(call expect_failure,standalone_sdc,$(VIEW_SDC_CHECKS)/bad/machine_path.log,names a path,\
	  scripts/check_standalone_sdc.sh tests/cases/standalone_sdc/machine_path.sdc)
	@$(call expect_failure,standalone_sdc,$(VIEW_SDC_CHECKS)/bad/no_reference_pin.log,have no reference pin,\
	  scripts/check_standalone_sdc.sh tests/cases/standalone_sdc/no_reference_pin.sdc)
	@sed 's/-max 610 /-max 600 /' $(VIEWS_DIR)/spicebush_src_func_ss.sdc > $(VIEW_SDC_CHECKS)/bad/fill_budget.sdc
	@if cmp -s $(VIEWS_DIR)/spicebush_src_func_ss.sdc $(VIEW_SDC_CHECKS)/bad/fill_budget.sdc; then \
	  echo "standalone_sdc: the bad copy has no fill budget to change"; exit 1; fi
	@$(call expect_failure,standalone_sdc,$(VIEW_SDC_CHECKS)/bad/fill_budget.log,times the block differently,\
	  env $(OR_ENV) SDC_CORNER=ss SDC_FILE=$(VIEW_SDC_CHECKS)/bad/fill_budget.sdc SDC_SPEF=$(VIEW_SPEF) \
	    SDC_FIGURES=$(VIEW_SDC_CHECKS)/bad/fill_budget.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/standalone_sdc.tcl && \
	  scripts/check_standalone_sdc.sh $(VIEW_SDC_CHECKS)/bad/fill_budget.sdc $(VIEW_SDC_CHECKS)/func_ss.committed.txt \
	    $(VIEW_SDC_CHECKS)/bad/fill_budget.txt)

# The whole sign-off run on the final layout, then the own scripts on the same
# database. Both run even if the first fails, and the target fails if either did.
SIGNOFF_OUT ?= $(BUILD)/signoff/spicebush_src
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: views
	@status=0; \
	signoff run signoff/spicebush_src.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(FLOW_DIR)/6_final.odb BUILD=$(BUILD) THREADS=$(THREADS) \
	  || status=1; \
	exit $$status
