# Tool commands of the flow

SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | tail -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Every tool on the path, with its version
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "$$tool is missing"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION)"

# Synthesis
SYNTH_EFFORT = medium
SYNTH_LATE_ENDS =
SYNTH_SETTINGS = $(SYNTH_VERSION) LANES=$(LANES) $(SYNTH_EFFORT) $(SYNTH_LATE_ENDS) $(SLOW_LIBS)

$(SYNTH_DIR)/inputs.sha $(SYNTH_NETLIST): CLK_PERIOD = $(SYNTH_CLK_PERIOD)
$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: LANES=$(LANES), $(THREADS) threads"
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp --parents $(RTL_LIST) $(RTL_FILES) $(@D)/rtl/
	@SYNTH_ROOT=$(@D)/rtl SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES=$(RTL_LIST) SYNTH_LANES=$(LANES) SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_ENDS="$(SYNTH_LATE_ENDS)" \
	$(PIN) $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/counts.txt

# Place and route: one stage a script, each from the last stage's database, with
# the tool's own settings in hooks/
HOOKS = tools/hooks
export HOOKS
PNR_RUN = $(PIN) $(PNR) -threads $(THREADS) -exit

$(FLOW_DIR)/floorplan/inputs.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(PIN_REFERENCE) $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call input_hash,$(PNR_VERSION))
$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha
	@echo "floorplan"
	@NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) PINS=$(PIN_REFERENCE) OUTPUT=$@ $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -h "^cells\|^die\|^pins" $(@D)/floorplan.log

$(FLOW_DIR)/pdn/inputs.sha: $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(PNR_VERSION))
$(PDN_DB): $(FLOW_DIR)/pdn/inputs.sha
	@echo "power grid"
	@INPUT=$(FLOORPLAN_DB) OUTPUT=$@ $(PNR_RUN) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(FLOW_DIR)/scan/inputs.sha: $(PDN_DB) flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(PNR_VERSION))
$(SCAN_DB): $(FLOW_DIR)/scan/inputs.sha
	@echo "scan flops"
	@INPUT=$(PDN_DB) OUTPUT=$@ $(PNR_RUN) flow/scan.tcl > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }
	@grep -h "^scan:" $(@D)/scan.log

$(FLOW_DIR)/place/inputs.sha: $(SCAN_DB) flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) $(SDC_FUNC) $(HOOKS)/repair.tcl FORCE
	$(call input_hash,$(PNR_VERSION))
$(GLOBAL_DB): $(FLOW_DIR)/place/inputs.sha
	@echo "placement"
	@INPUT=$(SCAN_DB) SDC=$(SDC_FUNC) OUTPUT=$@ $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@grep -h "^worst slack" $(@D)/place.log | tail -1

# Spare cells in free sites, then detailed placement
$(FLOW_DIR)/spare/inputs.sha: $(GLOBAL_DB) flow/spare.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call input_hash,$(PNR_VERSION))
$(PLACED_DB): $(FLOW_DIR)/spare/inputs.sha
	@echo "spare cells"
	@INPUT=$(GLOBAL_DB) SDC=$(SDC_FUNC) OUTPUT=$@ $(PNR_RUN) flow/spare.tcl > $(@D)/spare.log 2>&1 || { tail -20 $(@D)/spare.log; exit 1; }
	@grep -h "^spares:\|^placed:\|^channel regions:" $(@D)/spare.log
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

# Clock tree, with hold repaired at both corners
$(FLOW_DIR)/cts/inputs.sha: $(PLACED_DB) flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC) $(HOOKS)/repair.tcl FORCE
	$(call input_hash,$(PNR_VERSION))
$(CTS_DB): $(FLOW_DIR)/cts/inputs.sha
	@echo "clock tree"
	@INPUT=$(PLACED_DB) SDC=$(SDC_FUNC) OUTPUT=$@ FAST_LIBS="$(FAST_LIBS)" $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@grep -h "CTS-0901\|^worst\|^tns\|^channel regions:" $(@D)/cts.log

# Global routing, with slew, setup and hold repaired on the routes' wires
$(FLOW_DIR)/groute/inputs.sha: $(CTS_DB) flow/global_route.tcl flow/clock_balance.tcl $(FLOW_COMMON) $(SDC_FUNC) $(HOOKS)/repair.tcl FORCE
	$(call input_hash,$(PNR_VERSION))
$(GROUTE_DB): $(FLOW_DIR)/groute/inputs.sha
	@echo "global routing"
	@INPUT=$(CTS_DB) SDC=$(SDC_FUNC) OUTPUT=$@ FAST_LIBS="$(FAST_LIBS)" $(PNR_RUN) flow/global_route.tcl > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; exit 1; }
	@grep -h "GRT-9010\|GRT-9011\|^routed:\|^worst\|^tns\|^channel regions:" $(@D)/groute.log

# Decoupling capacitors, where the drop is largest
$(FLOW_DIR)/decap/inputs.sha: $(GROUTE_DB) flow/decap.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call input_hash,$(PNR_VERSION))
$(DECAP_DB): $(FLOW_DIR)/decap/inputs.sha
	@echo "decoupling capacitors"
	@INPUT=$(GROUTE_DB) SDC=$(SDC_FUNC) OUTPUT=$@ $(PNR_RUN) flow/decap.tcl > $(@D)/decap.log 2>&1 || { tail -20 $(@D)/decap.log; exit 1; }
	@grep -h "^decaps:\|^free sites:\|PSM-0069\|Worstcase voltage\|Average IR drop\|Worstcase IR drop" $(@D)/decap.log

# Detailed routing, antennas and fill
$(FLOW_DIR)/route/inputs.sha: $(DECAP_DB) flow/route.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call input_hash,$(PNR_VERSION) $(ROUTE_TIME_LIMIT))
$(ROUTE_DB): $(FLOW_DIR)/route/inputs.sha
	@echo "detailed routing"
	@INPUT=$(DECAP_DB) SDC=$(SDC_FUNC) OUTPUT=$@ $(if $(ROUTE_TIME_LIMIT),ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)) \
	  $(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -h "DRT-9[0-9]*\|^antennas:" $(@D)/route.log | tail -5
$(ROUTE_DEF) $(ROUTE_NETLIST): $(ROUTE_DB)

# Repair rounds on the routed design, on sign-off's parasitics where
# SIGNOFF_SPEF names its folder; the result is the final database
$(FLOW_DIR)/final/inputs.sha: $(ROUTE_DB) flow/eco.tcl flow/clock_balance.tcl flow/leakage.tcl $(FLOW_COMMON) $(SDC_FUNC) $(HOOKS)/repair.tcl FORCE
	$(call input_hash,$(PNR_VERSION) $(SIGNOFF_SPEF) $(if $(SIGNOFF_SPEF),$(shell cat $(SIGNOFF_SPEF)/*.spef 2>/dev/null | sha256sum)))
$(FINAL_DB): $(FLOW_DIR)/final/inputs.sha
	@echo "routed repair"
	@INPUT=$(ROUTE_DB) SDC=$(SDC_FUNC) OUTPUT=$@ FAST_LIBS="$(FAST_LIBS)" $(if $(SIGNOFF_SPEF),SIGNOFF_SPEF=$(SIGNOFF_SPEF)) \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -h "^parasitics:\|^routed:\|^outputs\|^channel regions:\|^round\|^eco:\|^leakage:\|^recovered:\|^decaps:\|^free sites:" $(@D)/eco.log
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

# Timing in each mode; a constraint that matches nothing stops the run
.PRECIOUS: $(FLOW_DIR)/place/%.sha
$(FLOW_DIR)/place/%.sha: $(PLACED_DB) flow/timing.tcl constraints/%.sdc $(FLOW_COMMON) $(HOOKS)/timing.tcl FORCE
	$(call input_hash,$(PNR_VERSION))
$(FLOW_DIR)/place/%.txt: $(FLOW_DIR)/place/%.sha
	@INPUT=$(PLACED_DB) SDC=constraints/$*.sdc MODE=$* OUTPUT=$@ \
	$(PIN) $(PNR) -threads $(THREADS) --no-guess -exit flow/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@cat $@

# Equivalence of the placed netlist with the RTL that synthesis read, in
# functional mode: scan_en
# held at 0 and the scan outputs taken off both sides. The checker refuses
# links and inputs in its own folder, so it runs in the real build folder.
# Where the reference's findings name values that the RTL leaves open, the
# netlist may take any value there.
EQUIV_DIR = $(FLOW_DIR)/equivalence
.PHONY: equivalence
equivalence: $(EQUIV_DIR)/pass
$(FLOW_DIR)/equivalence.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/tools.mk tools/drop_port.awk FORCE
	$(call input_hash,$(EQUIV_VERSION) $(SYNTH_VERSION))
$(EQUIV_DIR)/pass: $(FLOW_DIR)/equivalence.sha
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(PIN) $(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(addprefix $(SYNTH_DIR)/rtl/,$(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	@awk -v port=scan_out -f tools/drop_port.awk $(PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "clock_gates: as_enables"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages', 'in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && $(PIN) $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/eqcheck.log
	@touch $@

comma := ,
empty :=
space := $(empty) $(empty)

# The four-state simulator, for the bench's targets: file list, top, plusargs
SIM = poppy
simulate = $(PIN) $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps $(3)

# Hand-off views from the final database, each in a session of its own and at
# one corner: the abstract, the SDC of each grade, mode and corner on the
# corner's parasitics, and Liberty at SS and FF from the SDC view of each mode
VIEW_RUN = $(PIN) $(PNR) -threads $(THREADS) -exit flow/views.tcl

$(VIEWS_DIR)/$(TOP).lef: $(HANDOFF_DB) flow/views.tcl $(HOOKS)/abstract.tcl
	@mkdir -p $(@D)
	@echo "view: LEF"
	@VIEW=lef LIBS="$(SLOW_LIBS)" INPUT=$(HANDOFF_DB) OUTPUT=$@ $(VIEW_RUN) > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

# The project's constraints as the timer reads them after the tree at the
# grade's period, written with each port budget as a number and each exception
# under its reason
view_title = Focsani $(view_mode) constraints $(if $(filter shift,$(view_mode)),(5 ns at both grades),of the $(view_grade) grade (clk $(call grade_period,$(view_grade)) ps)) at $(view_corner)
$(VIEWS_DIR)/$(TOP)_%.sdc: $(HANDOFF_DB) $(VIEW_SPEFS) flow/views.tcl flow/sdc_view.py $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS_WORK)
	@echo "view: SDC of $(view_mode) at $(view_corner)$(if $(filter shift,$(view_mode)),, for $(view_grade))"
	@VIEW=sdc LIBS="$(call view_libs,$(view_corner))" SDC=constraints/$(view_mode).sdc SIGNOFF_MODE=$(view_mode) \
	  CLK_PERIOD=$(call grade_period,$(view_grade)) SPEF=$(VIEWS_DIR)/$(TOP)_$(view_corner).spef INPUT=$(HANDOFF_DB) \
	  OUTPUT=$(VIEWS_WORK)/$*.sdc ARRIVALS=$(VIEWS_WORK)/$*.arrivals \
	  $(VIEW_RUN) > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@python3 flow/sdc_view.py --written $(VIEWS_WORK)/$*.sdc --arrivals $(VIEWS_WORK)/$*.arrivals \
	  --source constraints/$(view_mode).sdc --value clk_period=$(call grade_period,$(view_grade)) --output $@ \
	  --title "$(view_title), generated by make sdc from constraints/$(view_mode).sdc and the final layout"

# Liberty of func from the first grade's SDC view. One set serves both grades:
# written from either grade's view, every arc is the same, and only the
# minimum periods of the clocks move, by under 0.001 ps.
LIBERTY_GRADE = $(firstword $(GRADES))
$(VIEWS_DIR)/$(TOP)_%.lib: $(HANDOFF_DB) $(VIEWS_DIR)/$(TOP)_%.spef flow/views.tcl $(VIEWS_DIR)/$(LIBERTY_GRADE)_func_%.sdc
	@echo "view: Liberty at $*"
	@VIEW=liberty CORNER=$* LIBS="$(call view_libs,$*)" SDC=$(VIEWS_DIR)/$(LIBERTY_GRADE)_func_$*.sdc SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  INPUT=$(HANDOFF_DB) OUTPUT=$@ \
	  $(VIEW_RUN) > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DB) $(VIEWS_DIR)/$(TOP)_%.spef flow/views.tcl $(VIEWS_DIR)/$(TOP)_shift_%.sdc
	@echo "view: Liberty of shift at $*"
	@VIEW=liberty CORNER=$* LIBS="$(call view_libs,$*)" SDC=$(VIEWS_DIR)/$(TOP)_shift_$*.sdc SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  INPUT=$(HANDOFF_DB) OUTPUT=$@ \
	  $(VIEW_RUN) > $(VIEWS_WORK)/liberty_shift_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_shift_$*.log; exit 1; }

# Read-back of each SDC view in the timer that wrote it, from the netlist and
# SPEF views, against the project's constraints at the grade's period
VIEWS_READ = LIBS="$(call view_libs,$(view_corner))" NETLIST=$(VIEWS_DIR)/$(TOP).v TOP=$(TOP) \
  SPEF=$(VIEWS_DIR)/$(TOP)_$(view_corner).spef CLK_PERIOD=$(call grade_period,$(view_grade))
CHECK_RUN = $(PIN) $(PNR) -threads 1 -exit scripts/views_timing.tcl
$(VIEWS_CHECK)/sdc_%_source.txt: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) scripts/views_timing.tcl
	@mkdir -p $(@D)
	@echo "views check: $(view_mode) at $(view_corner)$(if $(filter shift,$(view_mode)),, for $(view_grade)), the project's constraints"
	@$(VIEWS_READ) SDC=constraints/$(view_mode).sdc SIGNOFF_MODE=$(view_mode) OUTPUT=$@ \
	  $(CHECK_RUN) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(VIEWS_CHECK)/sdc_%_view.txt: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) scripts/views_timing.tcl
	@mkdir -p $(@D)
	@echo "views check: $(view_mode) at $(view_corner)$(if $(filter shift,$(view_mode)),, for $(view_grade)), the SDC view"
	@$(VIEWS_READ) SDC=$< OUTPUT=$@ $(CHECK_RUN) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# A top with the block as a macro of the LEF view, routed to every pin
$(VIEWS_CHECK)/route.def: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_CHECK)/wrapper.v scripts/views_route.tcl
	@mkdir -p $(@D)
	@echo "views check: a top routed to the LEF view"
	@LEF=$< LIBERTY=$(VIEWS_DIR)/$(TOP)_SS.lib WRAPPER=$(VIEWS_CHECK)/wrapper.v DRC=$(VIEWS_CHECK)/route.drc OUTPUT=$@ \
	  $(PIN) $(PNR) -threads 1 -exit scripts/views_route.tcl > $(VIEWS_CHECK)/route.log 2>&1 || { tail -20 $(VIEWS_CHECK)/route.log; exit 1; }
