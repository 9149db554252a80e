# Project checks

# Inputs: the netlist, its chains and layout, and the layout with the clock
# tree. SPEF names a parasitics file, or is "extract" for a routed layout, or
# is empty for the placement estimate. For the placed design:
#   make checks CHECK_NETLIST=$(FLOW_DIR)/spare/placed.v CHECK_DEF=$(FLOW_DIR)/spare/placed.def CHECK_SPEF=
#   CHECK_CLOCK_DEF=$(FLOW_DIR)/cts/cts.def CHECK_CLOCK_SPEF=
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
CHECK_DIR = $(BUILD)/checks
# Built simulations and netlist copies, which the second grade's checks share
CHECK_BUILD_DIR ?= $(CHECK_DIR)
CHECK_NETLIST ?= $(FLOW_DIR)/final/final.v
CHECK_CHAINS ?= $(FLOW_DIR)/place/chains.txt
CHECK_DEF ?= $(FLOW_DIR)/final/final.def
CHECK_SPEF ?= extract
CHECK_CLOCK_DEF ?= $(FLOW_DIR)/final/final.def
CHECK_CLOCK_SPEF ?= extract
CHECK_SDC ?= constraints/func.sdc
CHECK_CLK_PERIOD ?= $(CLK_PERIOD)
CHECK_PERIOD_NS = $(shell awk 'BEGIN {print $(CHECK_CLK_PERIOD) / 1000}')

# Four threads on their own cores
CHECK_CPUS ?= 8-14
CHECK_THREADS = 7
CHECK_PIN = taskset -c $(CHECK_CPUS)
PYTHON ?= python3

CHECK_MODELS = $(CHECK_BUILD_DIR)/models/cells.sv
CHECK_COPY = $(CHECK_BUILD_DIR)/netlist/$(subst /,_,$(CHECK_NETLIST))
# Sources of the RTL and bench runs: the project's, or a patched copy of them
CHECK_SOURCE ?= .
CHECK_RTL = $(addprefix $(CHECK_SOURCE)/,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(CHECK_SOURCE)/rtl/focsani.f))
CHECK_BENCH = $(CHECK_SOURCE)/tb/focsani_tb.sv
CHECK_CASES = +cases=$(CHECK_SOURCE)/tests/cases
VERILATE = $(CHECK_PIN) verilator --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(CHECK_THREADS)

.PHONY: checks check-scan check-scan-capture check-reset-x check-power check-clocks check-spares check-always

# Kit cell models from the slow Liberty files; the SRAM has its own model
$(CHECK_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --output $@ --skip fakeram_256x128 $(SLOW_LIBS) > $(@D)/models.log \
	  || { cat $(@D)/models.log; echo "checks: FAIL, no cell models"; exit 1; }
	@tail -1 $(@D)/models.log

# Copy of the netlist without the cells that have no pins (taps, fill), taken
# only when it changed, so that the simulations build again only then
$(CHECK_COPY): check-always
	@mkdir -p $(@D)
	@test -f $(CHECK_NETLIST) || { echo "checks: FAIL, no netlist $(CHECK_NETLIST)"; exit 1; }
	@sed -E '/^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*$$/d' $(CHECK_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "checks: netlist $(CHECK_NETLIST) taken"; fi

check-always:

# Scan shift through every chain, in shift mode
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_BENCH = $(SCAN_DIR)/verilator/scan_shift

$(SCAN_BENCH): $(CHECK_COPY) $(CHECK_MODELS) scripts/scan_shift_tb.sv tb/fakeram_256x128.sv
	@echo "scan shift: building the netlist in Verilator"
	@mkdir -p $(SCAN_DIR)
	@$(VERILATE) --binary --top-module scan_shift_tb -Mdir $(SCAN_DIR)/verilator -o scan_shift \
	  $(CHECK_MODELS) tb/fakeram_256x128.sv $(CHECK_COPY) scripts/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 \
	  || { grep -m5 -A3 '%Error' $(SCAN_DIR)/build.log; echo "scan shift: FAIL, the simulation did not build"; exit 1; }

check-scan: $(CHECK_COPY) $(CHECK_MODELS) $(SCAN_BENCH)
	@echo "scan shift: chains of $(CHECK_NETLIST)"
	@listed=""; if [ -f "$(CHECK_CHAINS)" ]; then listed="--listed $(CHECK_CHAINS)"; fi; \
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_COPY) --models $(CHECK_MODELS) $$listed \
	  --table $(SCAN_DIR)/chains.hex --order $(SCAN_DIR)/order.txt > $(SCAN_DIR)/chains.log 2>&1; traced=$$?; \
	grep -E '^(pass|FAIL|note|scan chains: [0-9])' $(SCAN_DIR)/chains.log; \
	if [ $$traced -ne 0 ] && ! grep -q '^FAIL' $(SCAN_DIR)/chains.log; then tail -3 $(SCAN_DIR)/chains.log; fi; \
	$(CHECK_PIN) $(SCAN_BENCH) +chains=$(SCAN_DIR)/chains.hex +verilator+rand+reset+2 > $(SCAN_DIR)/shift.log 2>&1; \
	grep -E '^(FAIL|scan shift)' $(SCAN_DIR)/shift.log | grep -v '^scan shift: PASS$$'; \
	echo "scan shift: $$(grep -c '^pass' $(SCAN_DIR)/shift.log) chain passes right, log in $(SCAN_DIR)/shift.log"; \
	if [ $$traced -ne 0 ]; then echo "scan shift: FAIL, the chains do not trace"; exit 1; fi; \
	if ! grep -q '^scan shift: PASS' $(SCAN_DIR)/shift.log; then echo "scan shift: FAIL"; exit 1; fi; \
	echo "scan shift: PASS"

# Scan capture: random state shifted into every chain, one capture cycle with
# random inputs, and every flop shifted out and compared with two RTL copies
# loaded by register name and stepped one cycle, in the four-state simulator,
# because the RTL leaves some values open that a two-state one would fix
CAPTURE_DIR = $(CHECK_DIR)/capture
CAPTURE_NETLIST = $(CAPTURE_DIR)/netlist.v
CAPTURE_TASKS = $(CAPTURE_DIR)/scan_capture_tasks.svh
CAPTURE_FLOPS = $(CAPTURE_DIR)/flops.txt
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED ?= 1
CAPTURE_SECONDS = 900

# The netlist's top renamed, so that it builds beside the RTL
$(CAPTURE_NETLIST): $(CHECK_COPY)
	@mkdir -p $(@D)
	@sed -E 's/^module focsani \(/module focsani_netlist (/' $< > $@.new
	@grep -q '^module focsani_netlist (' $@.new || { rm $@.new; echo "scan capture: FAIL, no module focsani in $(CHECK_NETLIST)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CAPTURE_TASKS): $(CAPTURE_NETLIST) $(CHECK_MODELS) $(wildcard $(CHECK_CHAINS)) scripts/scan_capture.py scripts/scan_chains.py scripts/netlist.py
	@test -f $(CHECK_CHAINS) || { echo "scan capture: FAIL, no chain list $(CHECK_CHAINS)"; exit 1; }
	@echo "scan capture: mapping the chain flops of $(CHECK_NETLIST) to RTL registers"
	@rm -f $@ $(CAPTURE_FLOPS)
	@$(CHECK_PIN) $(PYTHON) scripts/scan_capture.py --netlist $(CAPTURE_NETLIST) --models $(CHECK_MODELS) \
	  --listed $(CHECK_CHAINS) --flops $(CAPTURE_FLOPS) --tasks $@.new > $(CAPTURE_DIR)/map.log 2>&1; status=$$?; \
	grep -E '^(FAIL|scan capture map)' $(CAPTURE_DIR)/map.log; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL' $(CAPTURE_DIR)/map.log || tail -3 $(CAPTURE_DIR)/map.log; \
	  rm -f $@.new $(CAPTURE_FLOPS); echo "scan capture: FAIL, the flops do not map"; exit 1; \
	fi; \
	mv $@.new $@

check-scan-capture: CPUS = $(CHECK_CPUS)
check-scan-capture: $(CAPTURE_TASKS) $(CHECK_MODELS) $(CHECK_RTL) scripts/scan_capture_tb.sv tb/fakeram_256x128.sv
	@if [ -z '$(value simulate)' ]; then echo "scan capture: FAIL, no simulator command (simulate)"; exit 1; fi
	@test -f $(CHECK_CHAINS) || { echo "scan capture: FAIL, no chain list $(CHECK_CHAINS)"; exit 1; }
	@test -f $(CAPTURE_FLOPS) || { echo "scan capture: FAIL, no flop table $(CAPTURE_FLOPS)"; exit 1; }
	@printf '%s\n' +incdir+$(CAPTURE_DIR) $(CHECK_MODELS) tb/fakeram_256x128.sv $(CHECK_RTL) $(CAPTURE_NETLIST) \
	  scripts/scan_capture_tb.sv > $(CAPTURE_DIR)/files.f
	@echo "scan capture: $(CAPTURE_PATTERNS) patterns, seed $(CAPTURE_SEED), at most $(CAPTURE_SECONDS) s, log in $(CAPTURE_DIR)/capture.log"
	@timeout $(CAPTURE_SECONDS) $(call simulate,$(CAPTURE_DIR)/files.f,scan_capture_tb,+flops=$(CAPTURE_FLOPS) \
	  +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED)) > $(CAPTURE_DIR)/capture.log 2>&1; status=$$?; \
	grep -E '^(FAIL|scan capture)' $(CAPTURE_DIR)/capture.log | grep -v '^scan capture: PASS$$'; \
	unparsed=$$(grep -v -E '^(scan capture: |FAIL  |note  )|: warning: ' $(CAPTURE_DIR)/capture.log | head -1); \
	if [ $$status -eq 124 ]; then echo "scan capture: FAIL, timed out after $(CAPTURE_SECONDS) s"; exit 1; fi; \
	if grep -q ': error: ' $(CAPTURE_DIR)/capture.log; then \
	  grep -m3 ': error: ' $(CAPTURE_DIR)/capture.log; echo "scan capture: FAIL, the bench did not build"; exit 1; \
	fi; \
	if [ -n "$$unparsed" ]; then echo "scan capture: FAIL, unparsed line in the log: $$unparsed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "scan capture: FAIL, the simulation exited with status $$status"; exit 1; fi; \
	if ! grep -q '^scan capture: PASS$$' $(CAPTURE_DIR)/capture.log; then echo "scan capture: FAIL"; exit 1; fi; \
	echo "scan capture: PASS"

# Control outputs after reset from an unknown start, RTL and netlist, in the
# four-state simulator that tools/ names as $(call simulate,FILES,TOP,PLUSARGS)
RESET_DIR = $(CHECK_DIR)/reset

check-reset-x: CPUS = $(CHECK_CPUS)
check-reset-x: $(CHECK_COPY) $(CHECK_MODELS) scripts/reset_x_tb.sv
	@if [ -z '$(value simulate)' ]; then echo "reset X check: FAIL, no simulator command (simulate)"; exit 1; fi
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_SOURCE)/tb/kit_cells.sv tb/fakeram_256x128.sv scripts/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	@printf '%s\n' $(CHECK_MODELS) tb/fakeram_256x128.sv $(CHECK_COPY) scripts/reset_x_tb.sv > $(RESET_DIR)/netlist.f
	@failed=""; for design in rtl netlist; do \
	  echo "reset X check: $$design"; \
	  $(call simulate,$(RESET_DIR)/$$design.f,reset_x_tb,) > $(RESET_DIR)/$$design.log 2>&1; \
	  grep -E '^(FAIL|reset X check)' $(RESET_DIR)/$$design.log | sed "s/^/  /"; \
	  grep -q '^reset X check: PASS' $(RESET_DIR)/$$design.log || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset X check: FAIL on$$failed, logs in $(RESET_DIR)"; exit 1; fi; \
	echo "reset X check: PASS"

# Standard-cell power of the three workloads at SS: the bench on the netlist,
# once for its windows and once counting toggles in them, then the timer's
# power report
POWER_DIR = $(CHECK_DIR)/power
POWER_BUILD = $(CHECK_BUILD_DIR)/power
POWER_BENCH = $(POWER_BUILD)/verilator/power_bench
POWER_WORKLOADS = workload quarter idle

$(POWER_BENCH): $(CHECK_COPY) $(CHECK_MODELS) $(CHECK_BENCH) tb/fakeram_256x128.sv scripts/power_trace.cpp scripts/power_trace.vlt
	@echo "power: building the netlist and the bench in Verilator"
	@mkdir -p $(POWER_BUILD)
	@$(VERILATE) --cc --exe --build --coverage-toggle --coverage-underscore --top-module focsani_tb \
	  -Mdir $(POWER_BUILD)/verilator -o power_bench scripts/power_trace.vlt \
	  $(CHECK_MODELS) tb/fakeram_256x128.sv $(CHECK_COPY) $(CHECK_BENCH) scripts/power_trace.cpp > $(POWER_BUILD)/build.log 2>&1 \
	  || { grep -m5 -A3 '%Error' $(POWER_BUILD)/build.log; echo "power: FAIL, the simulation did not build"; exit 1; }

check-power: $(POWER_BENCH)
	@test -f $(CHECK_DEF) || { echo "power check: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@cp $(CHECK_DEF) $(POWER_DIR)/layout.def
	@echo "power: bench runs on $(CHECK_NETLIST) for the windows"
	@for run in $(POWER_WORKLOADS); do \
	  $(CHECK_PIN) $(POWER_BENCH) +test=$$run $(CHECK_CASES) +period_ns=$(CHECK_PERIOD_NS) > $(POWER_DIR)/$$run.run.log 2>&1 & \
	done; wait; \
	for run in $(POWER_WORKLOADS); do \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$run.run.log || { echo "power check: FAIL, $$run does not pass on the netlist"; exit 1; }; \
	  start=$$(awk -v key=$${run}_start_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $(POWER_DIR)/$$run.run.log); \
	  end=$$(awk -v key=$${run}_end_ns '$$1 == "FIGURE" && $$2 == key {print $$3}' $(POWER_DIR)/$$run.run.log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power check: FAIL, $$run prints no window"; exit 1; fi; \
	  echo "power: $$run window $$start to $$end ns"; \
	  echo "$$start $$end" > $(POWER_DIR)/$$run.window; \
	done
	@echo "power: counting toggles in the windows"
	@for run in $(POWER_WORKLOADS); do \
	  read start end < $(POWER_DIR)/$$run.window; \
	  $(CHECK_PIN) $(POWER_BENCH) +test=$$run $(CHECK_CASES) +period_ns=$(CHECK_PERIOD_NS) +toggles=$(POWER_DIR)/$$run.toggles \
	    +window_start_ns=$$start +window_end_ns=$$end > $(POWER_DIR)/$$run.count.log 2>&1 & \
	done; wait; \
	for run in $(POWER_WORKLOADS); do \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$run.count.log || { echo "power check: FAIL, the counted $$run run does not pass"; exit 1; }; \
	  $(PYTHON) scripts/toggle_saif.py --log $(POWER_DIR)/$$run.count.log --toggles $(POWER_DIR)/$$run.toggles \
	    --netlist $(CHECK_COPY) --scope TOP.focsani_tb.dut --output $(POWER_DIR)/$$run.saif || { echo "power check: FAIL, no activity for $$run"; exit 1; }; \
	done
	@echo "power: report at SS"
	@DEF=$(POWER_DIR)/layout.def SPEF=$(CHECK_SPEF) SDC=$(CHECK_SDC) CLK_PERIOD=$(CHECK_CLK_PERIOD) SAIF_SCOPE=TOP/focsani_tb/dut OUTPUT=$(POWER_DIR)/figures.txt \
	WORKLOADS="$(foreach run,$(POWER_WORKLOADS),$(run) $(POWER_DIR)/$(run).saif)" \
	$(CHECK_PIN) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|power|note)' $(POWER_DIR)/power.log; \
	if [ $$status -ne 0 ] && ! grep -q '^power check: FAIL' $(POWER_DIR)/power.log; then \
	  tail -5 $(POWER_DIR)/power.log; echo "power check: FAIL, the report did not finish"; fi; \
	exit $$status

# Insertion delay and skew from the clock tree's layout
CLOCK_DIR = $(CHECK_DIR)/clocks

check-clocks:
	@test -f $(CHECK_CLOCK_DEF) || { echo "clock report: FAIL, no clock tree layout $(CHECK_CLOCK_DEF)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in SS FF; do \
	  libraries="$(SLOW_LIBS)"; if [ $$corner = FF ]; then libraries="$(FAST_LIBS)"; fi; \
	  DEF=$(CHECK_CLOCK_DEF) SPEF=$(CHECK_CLOCK_SPEF) SDC=$(CHECK_SDC) CLK_PERIOD=$(CHECK_CLK_PERIOD) OUTPUT=$(CLOCK_DIR)/figures_$$corner.txt \
	  CORNER=$$corner SLOW_LIBS="$$libraries" \
	  $(CHECK_PIN) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(CLOCK_DIR)/clocks_$$corner.log 2>&1; \
	  result=$$?; grep -E '^(pass|FAIL|clock report)' $(CLOCK_DIR)/clocks_$$corner.log; \
	  if [ $$result -ne 0 ] && ! grep -q '^clock report: FAIL' $(CLOCK_DIR)/clocks_$$corner.log; then \
	    tail -5 $(CLOCK_DIR)/clocks_$$corner.log; echo "clock report: FAIL, the $$corner report did not finish"; fi; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# Spare groups against the placed logic of the layout: the farthest logic cell
# from a group holding each function, the groups and cells of each unit, and
# each spare's master against the spare stage's; then the spares' leakage at SS
SPARE_DIR = $(CHECK_DIR)/spares
CHECK_SPARE_PLACED ?= $(FLOW_DIR)/spare/placed.def

check-spares:
	@test -f $(CHECK_DEF) || { echo "spare map: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	@$(CHECK_PIN) $(PYTHON) scripts/spare_map.py --def $(CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	  --settings flow/settings.tcl --placed $(CHECK_SPARE_PLACED) > $(SPARE_DIR)/map.log 2>&1; status=$$?; \
	cat $(SPARE_DIR)/map.log; \
	if [ $$status -ne 0 ] && ! grep -q '^spare map: FAIL' $(SPARE_DIR)/map.log; then echo "spare map: FAIL, the map did not finish"; fi; \
	NETLIST=$(CHECK_NETLIST) $(CHECK_PIN) sta -no_init -exit scripts/spare_leakage.tcl > $(SPARE_DIR)/leakage.log 2>&1 \
	  && grep '^spare leakage:' $(SPARE_DIR)/leakage.log || { grep '^FAIL' $(SPARE_DIR)/leakage.log || tail -3 $(SPARE_DIR)/leakage.log; status=1; }; \
	exit $$status

# The checks that the core clock changes, for the second grade: scan shift
# runs at 200 MHz, and reset X and the spare map do not depend on the clock
grade-checks:
	@failed=""; for check in check-power check-clocks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks at $(CHECK_PERIOD_NS) ns: FAIL:$$failed"; exit 1; fi; \
	echo "checks at $(CHECK_PERIOD_NS) ns: PASS"

# Every check, each to its end
checks:
	@failed=""; for check in check-scan check-scan-capture check-reset-x check-power check-clocks check-spares; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"
