# HAND-OFF VIEWS
# Written from the routed database as it stands. A missing database is built by the finish target first.
# The abstract and the two port timing models are committed under views/ as well (views-update), and the
# sign-off compares those with the ones built here.

VIEWS := $(BUILD)/views
VIEWS_CORNERS := ss ff
VIEWS_MODES := func mbist shift bist_switch
VIEWS_SDC_FILES := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/porgy_$(mode).sdc)
VIEWS_SPEF := $(RESULTS)/6_final.spef
VIEWS_GDS := $(RESULTS)/6_final.gds
VIEWS_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_FILES := $(addprefix $(VIEWS)/,porgy.gds porgy.lef porgy.v porgy.pg.v \
	$(foreach corner,$(VIEWS_CORNERS),porgy_$(corner).lib porgy_$(corner).spef)) $(VIEWS_SDC_FILES)

.PHONY: views views-check views-check-selftest views-update views-sdc views-sdc-check views-sdc-check-selftest

views: $(VIEWS_FILES)

$(FINAL) $(VIEWS_GDS) $(VIEWS_SPEF) &:
	$(MAKE) --no-print-directory finish

$(VIEWS) $(VIEWS)/logs $(VIEWS)/model $(VIEWS)/check $(VIEWS)/liberty:
	@mkdir -p $$(readlink -m build) $@

# LAYOUT
$(VIEWS)/porgy.gds: $(VIEWS_GDS) | $(VIEWS)
	cp $< $@

$(VIEWS)/porgy.lef $(VIEWS)/porgy.v $(VIEWS)/porgy.pg.v &: $(FINAL) flow/scripts/views_layout.tcl | $(VIEWS)/logs
	VIEWS_ODB=$(FINAL) VIEWS_LEF=$(VIEWS)/porgy.lef.new VIEWS_NETLIST=$(VIEWS)/porgy.v \
		VIEWS_SUPPLY_NETLIST=$(VIEWS)/porgy.pg.v \
		$(VIEWS_OPENROAD) flow/scripts/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1 || \
		{ tail -20 $(VIEWS)/logs/layout.log; exit 1; }
	{ echo "# Written by make views (flow/scripts/views_layout.tcl) from the routed database."; \
		cat $(VIEWS)/porgy.lef.new; } > $(VIEWS)/porgy.lef
	rm $(VIEWS)/porgy.lef.new

# PARASITICS
# The kit's extraction rules hold a single process corner, so both corners take the finish step's
# extraction.
$(VIEWS)/porgy_%.spef: $(VIEWS_SPEF) | $(VIEWS)
	cp $< $@

# CLOCK GATES
# The kit gives each clock gate's falling arc a condition whose value while SE is held at 1 disables the
# default arc as well, so a gate held open in shift passes no rising edge and its registers are left without
# a clock. The sign-off times on copies without that condition, and so do the SDC views and their check.
VIEWS_MENDED := $(VIEWS)/liberty
VIEWS_MENDED_FILES := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,\
	$(VIEWS_MENDED)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEWS_MENDED_FILES): $(VIEWS_MENDED)/%: $(FLOW_HOME)/platforms/asap7/lib/NLDM/% | $(VIEWS_MENDED)
	sed -e '/timing_type : combinational_fall;$$/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq $$(grep -c "clock_gating_integrated_cell" $<) || \
		{ echo "FAIL views: $@ does not lose exactly one condition for each clock gate"; rm $@.new; exit 1; }
	mv $@.new $@

# CONSTRAINTS
# One SDC for each of the sign-off's modes, written by the timer once the mode's files have run on the
# routed database. The port budgets count from the mean clock arrival, so the parasitics are read first,
# and the file holds the numbers and the reference register that they gave. It sources nothing. The session
# holds both corners, so that the reference register is the one nearest the mean at SS and at FF alike.
VIEWS_CONSTRAINTS := $(filter-out flow/constraints/porgy_flow.sdc,$(wildcard flow/constraints/porgy_*.sdc))

views-sdc: $(VIEWS_SDC_FILES)

$(VIEWS_SDC_FILES): $(VIEWS)/porgy_%.sdc: $(FINAL) $(VIEWS_SPEF) $(VIEWS_MENDED_FILES) $(VIEWS_CONSTRAINTS) \
		flow/scripts/views_session.tcl flow/scripts/views_sdc.tcl | $(VIEWS)/logs
	VIEWS_CORNER="SS FF" FLOW_HOME=$(FLOW_HOME) VIEWS_MENDED=$(VIEWS_MENDED) VIEWS_ODB=$(FINAL) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_SDC=flow/constraints/porgy_$*.sdc VIEWS_WRITTEN=$@.new \
		$(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 || \
		{ tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }
	{ echo "# Written by make views (flow/scripts/views_sdc.tcl) from the routed database, mode $*."; \
		cat $@.new; } > $@
	rm $@.new

# The reference SDC is the functional one with the common file in line and no driving cell on clk, since
# write_timing_model would count that cell's delay into every arc. The model is written with the outputs
# unloaded as well: it adds the load at an output to the delay found there, so the SDC's load would count
# twice (up to 20 ps at SS). Setting the load after the SDC had been read left the model unchanged.
$(VIEWS)/model/porgy_func.sdc: flow/constraints/porgy_func.sdc flow/constraints/porgy_common.sdc | $(VIEWS)/model
	sed -e '/^source flow\/constraints\/porgy_common.sdc$$/{r flow/constraints/porgy_common.sdc' -e 'd}' $< \
		| sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' > $@.new
	@grep -q "^set_driving_cell .*\[all_inputs -no_clocks\]$$" $@.new && ! grep -q "^source flow/constraints/porgy_common.sdc" $@.new || \
		{ echo "FAIL views: $@ still drives clk or sources the common file"; rm $@.new; exit 1; }
	mv $@.new $@

$(VIEWS)/model/porgy_func_unloaded.sdc: $(VIEWS)/model/porgy_func.sdc
	sed -e 's/^set_load \$$port_load \[all_outputs\]$$/set_load 0 [all_outputs]/' $< > $@.new
	@grep -q "^set_load 0 \[all_outputs\]$$" $@.new || \
		{ echo "FAIL views: $@ still loads the outputs"; rm $@.new; exit 1; }
	mv $@.new $@

# PORT TIMING MODELS
# One session for each corner: with both loaded, the fast model would get the slow clock-to-output.
$(VIEWS)/porgy_%.lib: $(FINAL) $(VIEWS_SPEF) $(VIEWS)/model/porgy_func_unloaded.sdc flow/scripts/views_session.tcl \
		flow/scripts/views_model.tcl | $(VIEWS)/logs
	VIEWS_CORNER=$$(echo $* | tr a-z A-Z) FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(FINAL) VIEWS_SPEF=$(VIEWS_SPEF) \
		VIEWS_SDC=$(VIEWS)/model/porgy_func_unloaded.sdc VIEWS_LIBERTY=$@.new \
		$(VIEWS_OPENROAD) flow/scripts/views_model.tcl > $(VIEWS)/logs/model_$*.log 2>&1 || \
		{ tail -20 $(VIEWS)/logs/model_$*.log; exit 1; }
	{ echo "/* Written by make views (flow/scripts/views_model.tcl) from the routed database, mode func. */"; \
		cat $@.new; } > $@
	rm $@.new

# COMMITTED VIEWS
views-update: $(VIEWS)/porgy.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/porgy_$(corner).lib)
	@mkdir -p views
	cp $^ views/

# MODEL CHECK
# A few arcs of each model against the routed block's own timing at that corner.
VIEWS_CHECK = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/views_check.py --odb $(FINAL) --spef $(VIEWS_SPEF) \
	--sdc $(VIEWS)/model/porgy_func.sdc --openroad $(OPENROAD) --threads $(VIEWS_THREADS)

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/porgy_$(corner).lib) | $(VIEWS)/check
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_CHECK) --liberty $(VIEWS)/porgy_$$corner.lib --corner $$corner \
			--log $(VIEWS)/check/sta_$$corner.log || failed=1; \
	done; \
	test $$failed -eq 0

# The bad model is the slow one with one clock-to-output arc 5% slower, written by the check itself.
views-check-selftest: $(VIEWS)/porgy_ss.lib | $(VIEWS)/check
	$(PYTHON) scripts/views_check.py --liberty $< --write-broken $(VIEWS)/check/porgy_ss_broken.lib
	$(VIEWS_CHECK) --liberty $(VIEWS)/check/porgy_ss_broken.lib --corner ss --log $(VIEWS)/check/sta_broken.log \
		> $(VIEWS)/check/selftest.log 2>&1; \
	status=$$?; cat $(VIEWS)/check/selftest.log; \
	test $$status -eq 1 && grep -q "^FAIL views_check: cor_tdata\[[0-9]*\] clock to output rise" \
		$(VIEWS)/check/selftest.log

# SDC CHECK
# Each SDC is read alone onto the delivered netlist, with the kit's Liberty (the clock gates mended) and
# nothing of this repository, as the chip's timer reads it.
VIEWS_SDC_CHECK = FLOW_HOME=$(FLOW_HOME) VIEWS_MENDED=$(VIEWS_MENDED) VIEWS_NETLIST=$(VIEWS)/porgy.v \
	sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_sdc_check.tcl

views-sdc-check: $(VIEWS)/porgy.v $(VIEWS_SDC_FILES) $(VIEWS_MENDED_FILES) | $(VIEWS)/check
	@failed=0; \
	for mode in $(VIEWS_MODES); do \
		VIEWS_SDC=$(VIEWS)/porgy_$$mode.sdc $(VIEWS_SDC_CHECK) > $(VIEWS)/check/sdc_$$mode.log 2>&1 || failed=1; \
		grep "^PASS\|^FAIL" $(VIEWS)/check/sdc_$$mode.log || { echo "FAIL views_sdc_check: $$mode did not run"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The bad copies are the functional SDC with a source line, and with a case-analysis pin renamed to one
# that the netlist does not have.
views-sdc-check-selftest: $(VIEWS)/porgy.v $(VIEWS)/porgy_func.sdc $(VIEWS_MENDED_FILES) | $(VIEWS)/check
	sed -e '2i source flow/constraints/porgy_common.sdc' $(VIEWS)/porgy_func.sdc > $(VIEWS)/check/porgy_func_source.sdc
	sed -e '0,/^set_case_analysis .*get_pins {/s//&missing_/' $(VIEWS)/porgy_func.sdc > $(VIEWS)/check/porgy_func_pin.sdc
	VIEWS_SDC=$(VIEWS)/check/porgy_func_source.sdc $(VIEWS_SDC_CHECK) > $(VIEWS)/check/sdc_selftest_source.log 2>&1; \
	status=$$?; cat $(VIEWS)/check/sdc_selftest_source.log; \
	test $$status -eq 1 && grep -q "^FAIL views_sdc_check: commands: .*line 2: source flow/constraints/porgy_common.sdc" \
		$(VIEWS)/check/sdc_selftest_source.log
	VIEWS_SDC=$(VIEWS)/check/porgy_func_pin.sdc $(VIEWS_SDC_CHECK) > $(VIEWS)/check/sdc_selftest_pin.log 2>&1; \
	status=$$?; cat $(VIEWS)/check/sdc_selftest_pin.log; \
	test $$status -eq 1 && grep -q "^  Warning .* pin 'missing_.*' not found" $(VIEWS)/check/sdc_selftest_pin.log
