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

# Metal-only route test (eco/eco.mk): synthesis of the patched copy with the
# flow's script and settings, the change's reference netlist
$(ECO_ROUTE_DIR)/synth/inputs.sha: tools/synth.tcl $(ECO_ROUTE_SRC)/sources.sha $(SDC_FUNC) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))
$(ECO_ROUTE_SYNTH): $(ECO_ROUTE_DIR)/synth/inputs.sha
	@echo "eco route test: synthesis of the patched copy, $(THREADS) threads"
	@start=$$(date +%s); \
	SYNTH_ROOT=$(ECO_ROUTE_SRC) SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES=$(RTL_LIST) SYNTH_LANES=$(LANES) SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_ENDS="$(SYNTH_LATE_ENDS)" \
	$(ECO_ROUTE_TIMEOUT) $(PIN) $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1; status=$$?; \
	grep -h "FLOW-040" $(@D)/synth.log; \
	$(call eco_route_end,synthesis,$(@D)/synth.log)

# The change in spares on the copy, written before routing with its list of
# touched nets
$(ECO_ROUTE_UNROUTED): $(ECO_ROUTE_BASE) $(ECO_ROUTE_CONES) tests/eco/route_test.tcl eco/spare_cones.tcl eco/metal_only.tcl flow/settings.tcl
	@echo "eco route test: the change in spare cells on the copy"
	@start=$$(date +%s); \
	INPUT=$(ECO_ROUTE_BASE) CONES=$(ECO_ROUTE_CONES) OUTPUT=$@ $(ECO_ROUTE_TIMEOUT) $(PNR_RUN) tests/eco/route_test.tcl > $(@D)/change.log 2>&1; status=$$?; \
	grep '^route test:\|^metal-only: .* on spare_' $(@D)/change.log; \
	[ $$status -ne 0 ] || [ -s $(@:.def=.nets) ] || { echo "eco route test: FAIL, no touched nets in $(@:.def=.nets)"; status=1; }; \
	$(call eco_route_end,change,$(@D)/change.log)

# The touched nets routed on M2 to M4 with every other wire held
$(ECO_ROUTE_WORK)/routed.def: $(ECO_ROUTE_WORK)/held.def eco/hold_route.tcl flow/settings.tcl
	@echo "eco route test: the touched nets routed with every other wire held, new wires on M2 to M4"
	@start=$$(date +%s); \
	INPUT=$< OUTPUT=$@ TOP_LAYER=M4 $(ECO_ROUTE_TIMEOUT) $(PNR_RUN) eco/hold_route.tcl > $(@D)/route.log 2>&1; status=$$?; \
	grep -h "^hold-route:\|Number of violations" $(@D)/route.log | tail -2; \
	$(call eco_route_end,held route,$(@D)/route.log)

# The spliced DEF read back, its antennas, rules and opens checked, and
# written as the copy's database, DEF and netlist; later steps depend on the
# database, which is written first
$(ECO_ROUTE_DB): $(ECO_ROUTE_WORK)/spliced.def eco/final.tcl $(HOOKS)/eco_check.tcl
	@start=$$(date +%s); \
	INPUT=$< OUTPUT=$@ $(ECO_ROUTE_TIMEOUT) $(PNR_RUN) eco/final.tcl > $(@D)/final.log 2>&1; status=$$?; \
	grep -h "^final:\|^eco:" $(@D)/final.log; \
	$(call eco_route_end,read back,$(@D)/final.log)
$(ECO_ROUTE_DEF) $(ECO_ROUTE_NETLIST): $(ECO_ROUTE_DB)

# Equivalence of the copy's netlist with the patched RTL, in functional mode,
# as the flow's check runs it, with the hints of the copy's synthesis (those
# of the flow's own synthesis left the proof without a relation between the
# registers)
$(ECO_ROUTE_DIR)/equivalence.pass: $(ECO_ROUTE_DB) $(ECO_ROUTE_SYNTH) tools/drop_port.awk
	@rm -f $@
	@echo "eco route test: equivalence of the copy's netlist with the patched RTL"
	@rm -rf $(ECO_ROUTE_EQUIV) && mkdir -p $(ECO_ROUTE_EQUIV)/in
	@start=$$(date +%s); \
	$(ECO_ROUTE_TIMEOUT) $(PIN) $(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(ECO_ROUTE_EQUIV)/in/findings.txt -o $(ECO_ROUTE_EQUIV)/in/ref.v \
	  $$(sed -e 's,//.*,,' -e 's,#.*,,' $(ECO_ROUTE_SRC)/$(RTL_LIST) | sed -e '/^ *$$/d' -e 's,^,$(ECO_ROUTE_SRC)/,') \
	  > $(ECO_ROUTE_EQUIV)/ref.log 2>&1; status=$$?; \
	$(call eco_route_end,reference,$(ECO_ROUTE_EQUIV)/ref.log)
	@awk -v port=scan_out -f tools/drop_port.awk $(ECO_ROUTE_NETLIST) > $(ECO_ROUTE_EQUIV)/in/net.v
	@cp -r $(ECO_ROUTE_DIR)/synth/stages $(ECO_ROUTE_DIR)/synth/hints $(ECO_ROUTE_EQUIV)/in/
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "clock_gates: as_enables"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO_ROUTE_EQUIV)/in/findings.txt; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages', 'in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(ECO_ROUTE_EQUIV)/job.yaml
	@start=$$(date +%s); \
	cd $(ECO_ROUTE_EQUIV) && cd "$$(pwd -P)" && $(ECO_ROUTE_TIMEOUT) $(PIN) $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	cd $(CURDIR); grep -h "Verdict" $(ECO_ROUTE_EQUIV)/eqcheck.log | cut -c1-200; \
	$(call eco_route_end,equivalence,$(ECO_ROUTE_EQUIV)/eqcheck.log)
	@touch $@
