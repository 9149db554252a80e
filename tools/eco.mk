# Tool commands of the ECO tests

# Metal-only procedure on the placed database with its spares, in the router;
# the pass file is written only when every check passes
$(ECO_TEST_DIR)/metal_only.pass: $(PLACED_DB) eco/metal_only.tcl tests/eco/metal_only_test.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "eco test: metal-only procedure on $(PLACED_DB)"
	@INPUT=$(PLACED_DB) OUTPUT=$@ $(PNR_RUN) tests/eco/metal_only_test.tcl > $(@D)/metal_only.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|metal-only test:)' $(@D)/metal_only.log; \
	  [ $$status -eq 0 ] && [ -f $@ ] || { grep -q '^metal-only test: FAIL' $(@D)/metal_only.log || tail -5 $(@D)/metal_only.log; echo "eco test: FAIL, metal-only procedure"; rm -f $@; exit 1; }

.PHONY: eco-test
eco-test: eco-cones-test $(ECO_TEST_DIR)/metal_only.pass

# Synthesis of the patched copy, with the flow's script and settings: the
# change's reference netlist
$(ECO_DIR)/synth/inputs.sha: tools/synth.tcl $(ECO_SRC)/rtl.sha $(SDC_FUNC) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha
	@echo "eco: synthesis of the patched copy, $(THREADS) threads"
	@SYNTH_ROOT=$(ECO_SRC) SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES=$(RTL_LIST) SYNTH_LANES=$(LANES) SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_ENDS="$(SYNTH_LATE_ENDS)" \
	$(PIN) $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/counts.txt

# The metal-only ECO on release 2.0's routed database, as make rebuilds it: the
# change in the router, written before routing; the changed nets routed with
# every other wire held (eco/eco.mk makes the scratch DEF and the splice); the
# spliced DEF read back, checked and written as the final database
$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/base.ok $(FINAL_DB) eco/overrun.tcl eco/metal_only.tcl flow/settings.tcl FORCE
	$(call input_hash,$(PNR_VERSION))
$(ECO_UNROUTED): $(ECO_DIR)/final/inputs.sha
	@echo "eco: EVENTS.OVERRUN in spare cells on the routed database"
	@INPUT=$(FINAL_DB) OUTPUT=$(ECO_DB) ECO_UNROUTED=$@ $(PNR_RUN) eco/overrun.tcl > $(@D)/eco.log 2>&1 \
	  || { grep '^eco: FAIL' $(@D)/eco.log || tail -20 $(@D)/eco.log; exit 1; }
	@grep -h "^spare:\|^eco: the change" $(@D)/eco.log
$(ECO_DIR)/final/routed.def: $(ECO_DIR)/final/held.def eco/hold_route.tcl
	@echo "eco: the changed nets routed with every other wire held, new wires on M2 to M4"
	@INPUT=$< OUTPUT=$@ TOP_LAYER=M4 $(PNR_RUN) eco/hold_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -h "^hold-route:\|Number of violations" $(@D)/route.log | tail -2
$(ECO_DB): $(ECO_DIR)/final/spliced.def eco/final.tcl $(HOOKS)/eco_check.tcl
	@INPUT=$< OUTPUT=$@ $(PNR_RUN) eco/final.tcl > $(@D)/final.log 2>&1 || { grep '^eco: FAIL' $(@D)/final.log || tail -20 $(@D)/final.log; exit 1; }
	@grep -h "^final:\|^eco:" $(@D)/final.log
$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB)
