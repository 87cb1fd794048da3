SHELL := /bin/bash
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

BUILD ?= build/porgy
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(BUILD)/results
REPORTS := $(ORFS_HOME)/reports/asap7/porgy/base

# The platform sets its own DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 is barred because
# it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7*

# THREADS
# Each stage runs on a fixed number of threads, whatever NUM_CORES says, so that a build repeats the
# recorded run: the placer, the tree step's repairs and the router give other results on another count.
# flow-20 ran 14 threads up to the router, 6 for the ECO, 8 for the final report and GDS, and 4 for
# the hand-off views. NUM_CORES still sets the parallel jobs of the sign-off and of CI.
# The router's memory does not follow its thread count (flow-21 record: 17.8 GB on 14 threads and
# 16.8 GB on 7 a tenth of the way through the first pass), so 14 threads cost no memory.
FLOW_THREADS := 14
ECO_THREADS := 6
FINISH_THREADS := 8
VIEWS_THREADS := 4

ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_HOME) RESULTS_DIR=$(RESULTS) NUM_CORES=$(1) DONT_USE_CELLS="$(DONT_USE)"
ORFS := $(call ORFS_AT,$(FLOW_THREADS))
ORFS_ECO := $(call ORFS_AT,$(ECO_THREADS))
ORFS_FINISH := $(call ORFS_AT,$(FINISH_THREADS))

RTL := $(wildcard rtl/*.sv)
SYNTH_FILES := flow/config.mk flow/scripts/synth.tcl \
	$(addprefix flow/constraints/,porgy_flow.sdc porgy_common.sdc porgy_bist_select.sdc)
FLOORPLAN_FILES := flow/place.mk $(addprefix flow/scripts/,floorplan_size.tcl scan_swap.tcl columns.tcl pins.tcl \
	gap_rows.tcl macro_place.tcl pdn.tcl)
PLACE_FILES := $(addprefix flow/scripts/,scan_stitch.tcl scan_enable_tree.tcl place_repair.tcl)
CTS_FILES := flow/route.mk $(addprefix flow/scripts/,parasitics.tcl cts_pre.tcl cts_post.tcl clock_report.tcl \
	sram_clock.tcl gate_balance.tcl gate_clone.tcl free_cluster.tcl scan_reorder.tcl scan_trace.tcl port_nets.tcl \
	supply_connect.tcl)
GRT_FILES := flow/scripts/grt_pre.tcl flow/scripts/scan_order.tcl
# The chain count as the flow's configuration sets it.
SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS = //p' flow/place.mk)
ECO_FILES := flow/route.mk flow/eco.mk $(addprefix flow/scripts/,eco.tcl eco_route.tcl eco_report.tcl eco_connect.tcl eco_flavour.tcl \
	supply_connect.tcl port_nets.tcl)

.PHONY: all flow synth floorplan global_place place cts global_route route eco finish flow-checks check-floorplan \
	check-floorplan-bad power-sources signoff ci clean build-dir pictures FORCE

all: flow

flow: finish

# INPUT STAMPS
# A stage is out of date when the content of its inputs changes, not their dates: each stamp holds the
# inputs' checksums and is rewritten only when they differ.
define stamp
$(BUILD)/$(1).inputs: FORCE | build-dir
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

$(eval $(call stamp,synth,$(RTL) $(SYNTH_FILES)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_FILES)))
$(eval $(call stamp,place,$(PLACE_FILES)))
$(eval $(call stamp,cts,$(CTS_FILES)))
$(eval $(call stamp,global_route,$(GRT_FILES)))
$(eval $(call stamp,eco,$(ECO_FILES)))

# STAGES
synth: $(BUILD)/synth.odb

$(BUILD)/synth.odb: $(BUILD)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(RESULTS)/1_synth.odb $@
	grep -m1 -B1 -A0 " cells$$" $(REPORTS)/synth_stat.txt

floorplan: $(BUILD)/floorplan.odb

# Each stage runs ORFS's do- steps, which take the results as they stand: the stamps alone decide what is
# out of date, so an RTL edit made during a run cannot restart synthesis inside a later stage.
$(BUILD)/floorplan.odb: $(BUILD)/synth.odb $(BUILD)/floorplan.inputs
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

global_place: $(BUILD)/global_place.odb

$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb $(BUILD)/place.inputs
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@
	cp $(RESULTS)/scan_chains.tsv $(BUILD)/scan_chains.tsv

place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@
	cp $(RESULTS)/3_place.sdc $(BUILD)/place.sdc

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.inputs
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/scan_chains.tsv $(BUILD)/scan_chains.tsv

global_route: $(BUILD)/global_route.odb

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(BUILD)/global_route.inputs
	$(ORFS) do-5_1_grt
	ODB=$(RESULTS)/5_1_grt.odb CHAIN_LIST=$(BUILD)/scan_chains.tsv SCAN_CHAINS=$(SCAN_CHAINS) \
		$(OPENROAD) -no_init -no_splash -exit flow/scripts/scan_order.tcl > $(BUILD)/scan_order.log 2>&1 || \
		{ tail -3 $(BUILD)/scan_order.log; exit 1; }
	grep "FLW-0888" $(BUILD)/scan_order.log
	cp $(RESULTS)/5_1_grt.odb $@

route: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/global_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# The ECO repairs what the routed database still misses. It starts from the router's own database each
# time, so that it can be run again on its own. The default, PORGY_ECO=flavour, repairs setup and hold by
# threshold flavour alone, which keeps every cell in place and every wire. PORGY_ECO=1 also resizes and
# buffers and routes the changed nets again, but a detailed route in a new session reads the routed
# database with violations the routing session did not have (flow-16 record) and its first pass took
# 69 minutes in flow-14. PORGY_ECO=0 passes the routed database on with only its supply pins tied.
PORGY_ECO ?= flavour
include flow/eco.mk
eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.inputs
	cp $(BUILD)/route.odb $(RESULTS)/5_route_pre_eco.odb
ifeq ($(PORGY_ECO),0)
	$(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_connect.tcl RUN_LOG_NAME_STEM=5_4_eco_connect
else ifeq ($(PORGY_ECO),flavour)
	$(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_flavour.tcl RUN_LOG_NAME_STEM=5_4_eco_flavour
else
	$(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
endif
	cp $(RESULTS)/5_route.odb $@

finish: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/eco.odb
	$(ORFS_FINISH) do-finish
	$(ORFS_FINISH) do-gds
	cp $(RESULTS)/6_final.gds $@

# PICTURES
# doc/layout.png (cells by unit) and doc/routing.png (M2 to M7) are drawn from a routed build, which this
# target does not rebuild.
pictures:
	test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.gds
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_DUMP=$(BUILD)/layout_dump.txt \
		$(OPENROAD) -no_init -no_splash -exit flow/scripts/layout_dump.tcl
	$(PYTHON) flow/scripts/layout_picture.py $(BUILD)/layout_dump.txt doc/layout.png
	$(PYTHON) flow/scripts/gds_picture.py $(RESULTS)/6_final.gds doc/routing.png

build-dir:
	@mkdir -p $$(readlink -m build) $(BUILD)

# CHECKS
# Every SDC must find all that it names. The flow's own SDC must also leave no endpoint unconstrained,
# and its session checks the macros and supplies.
PLACED ?= $(BUILD)/global_place.odb
LEGALIZED := $(if $(findstring global_place,$(PLACED)),0,1)
CHECK_SDC := porgy_flow porgy_func porgy_mbist porgy_shift porgy_bist_switch

flow-checks:
	@rm -f $(BUILD)/flow_checks.log
	@for sdc in $(CHECK_SDC); do \
		scope=$$( [ $$sdc = porgy_flow ] && echo layout || echo constraints ); \
		CHECK_DATABASE=$(PLACED) CHECK_SDC=flow/constraints/$$sdc.sdc CHECK_SCOPE=$$scope CHECK_LEGALIZED=$(LEGALIZED) \
			$(ORFS) run RUN_SCRIPT=flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks_$$sdc \
			>> $(BUILD)/flow_checks.log 2>&1 || echo "FAIL session $$sdc" >> $(BUILD)/flow_checks.log; \
	done
	@grep "^PASS\|^FAIL\|^Flow checks" $(BUILD)/flow_checks.log | grep -v "^PASS macro"
	@test $$(grep -c "^Flow checks: 0 failed" $(BUILD)/flow_checks.log) -eq $(words $(CHECK_SDC))
	@! grep -q "^FAIL" $(BUILD)/flow_checks.log

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb --placed $(PLACED)

# The committed case puts src_* on the east edge. The check must report that miss, and only as a miss
# (exit 1): a crash or an unreadable input (exit 2) does not count.
check-floorplan-bad:
	@$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb --placed $(PLACED) \
		--pins tests/cases/wrong_pin_side.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep "^FAIL" $(BUILD)/check_floorplan_bad.log; \
	test $$status -eq 1 && grep -q "^FAIL setting pin side src_\*: east, required west" $(BUILD)/check_floorplan_bad.log

# IR FEED POINTS
# The committed feed points must belong to the floorplan that the layout is built on.
power-sources: $(BUILD)/floorplan.odb
	ODB=$< OUT=$(BUILD)/porgy.sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl
	@cmp -s $(BUILD)/porgy.sources.toml signoff/porgy.sources.toml || \
		{ echo "FAIL power sources: signoff/porgy.sources.toml is not that of this floorplan"; exit 1; }

# SIGN-OFF
# The hand-off views are written first, since the sign-off compares them with the committed ones. Then the
# whole sign-off of the routed block, and the project's own checks on the same database. Every step
# runs; the target fails if any of them does.
FINAL := $(RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/porgy
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run (not in CI, which cannot record).
SIGNOFF_FLAGS ?=

signoff: finish views
	@failed=0; \
	$(MAKE) --no-print-directory power-sources || failed=1; \
	signoff run signoff/porgy.toml -D build=$(BUILD) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	$(MAKE) --no-print-directory checks CHECK_PLACED=$(FINAL) SRAM_SPEF=$(RESULTS)/6_final.spef \
		CHECK_MBIST_LOG=$(SIGNOFF_OUT)/bench/run.test=mbist.log || failed=1; \
	$(MAKE) --no-print-directory checks-selftest CHECK_PLACED=$(FINAL) SRAM_SPEF=$(RESULTS)/6_final.spef || failed=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad PLACED=$(FINAL) || failed=1; \
	$(MAKE) --no-print-directory views-sdc-check views-sdc-check-selftest || failed=1; \
	test $$failed -eq 0

# CI
# CI builds in a folder of its own. The sign-off front needs only the sources, so it runs beside the flow
# on all cores but one, and the checks on the placed database run side by side once placement ends. Every step runs and logs to the CI folder,
# and the logs are printed in order at the end.
CI_BUILD := $(BUILD)/ci
CI_VARIABLES := BUILD=$(CI_BUILD)
CI_FRONT_CORES := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - 1 : 1 )))
CI_PLACED_STEPS := flow-checks early check-floorplan check-floorplan-bad
CI_STEPS := sign-off-front flow-run $(CI_PLACED_STEPS)

ci: | build-dir
	@mkdir -p $(CI_BUILD)
	@rm -f $(addprefix $(CI_BUILD)/,$(addsuffix .log,$(CI_STEPS)) $(addsuffix .verdict,$(CI_STEPS)))
	@step() { \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$1 $(CI_VARIABLES) > $(CI_BUILD)/$$1.log 2>&1; then verdict=PASS; \
		else verdict=FAIL; fi; \
		echo "$$verdict $$1 in $$(( $$(date +%s) - start )) s" | tee $(CI_BUILD)/$$1.verdict; \
	}; \
	step sign-off-front & \
	step flow-run; \
	for name in $(CI_PLACED_STEPS); do step $$name & done; \
	wait; \
	for name in $(CI_STEPS); do echo; echo "STEP $$name"; cat $(CI_BUILD)/$$name.log; done; \
	echo; cat $(addprefix $(CI_BUILD)/,$(addsuffix .verdict,$(CI_STEPS))); \
	passed=$$(cat $(CI_BUILD)/*.verdict | grep -c "^PASS"); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-sign-off-front:
	signoff run signoff/porgy.toml --only lock,design,bench,coverage,mutants -j $(CI_FRONT_CORES) \
		--out $(BUILD)/sign-off-front

ci-flow-run: global_place

ci-flow-checks: flow-checks

ci-early:
	signoff run signoff/porgy.toml --early $(PLACED) -j $(NUM_CORES) --out $(BUILD)/early

ci-check-floorplan: check-floorplan

ci-check-floorplan-bad: check-floorplan-bad

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/views.mk
