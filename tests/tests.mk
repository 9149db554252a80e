# Testbench runs

BENCH_BUILD := build/bench
BENCH_TOP := focsani_tb
BENCH_RUNS := workload quarter idle mixed clipped narrow axi resets backpressure malformed phase_wrap early_commit
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.904
BENCH_THREADS ?= 4
BENCH_PLUSARGS ?=
BENCH_RTL = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/focsani.f)
BENCH_SOURCES = $(BENCH_RTL) tb/kit_cells.sv tb/fakeram_256x128.sv tb/focsani_tb.sv

# Plusargs of one run, as design.json lists them
define bench_arguments
args="+test=$$run"; \
if [ "$$run" = backpressure ]; then args="$$args +seed=$(BENCH_SEED)"; fi; \
args="$$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS)"
endef

# Pass or fail from a run's log and exit code
define bench_verdict
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|%Error\|%Fatal' $$log; then \
  verdict=PASS; \
else \
  verdict=FAIL; failed="$$failed $$run"; \
fi; \
printf '%-14s %s %6.2f s  %s\n' $$run $$verdict $$(echo "$$(date +%s.%N) - $$start" | bc) "$$(grep 'passed:\|failed with\|^ERROR' $$log | head -1)"
endef

.PHONY: bench bench-build bench-run bench-sim bench-clean function-check

$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_SOURCES) rtl/focsani.f
	@mkdir -p $(BENCH_BUILD)
	@echo "Building the bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -j $(BENCH_THREADS) -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (grep -A4 '%Error' $(BENCH_BUILD)/verilator.log | head -40; exit 1)

bench-build: $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# Every run in Verilator, one log each
bench: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(bench_arguments); \
	  log=$(BENCH_BUILD)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/$(BENCH_TOP) $$args > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	if [ -n "$$failed" ]; then echo "Failed runs:$$failed"; exit 1; fi; \
	echo "All bench runs passed"

# One run: make bench-run RUN=resets, or RUN=early_last BENCH_PLUSARGS=+early_tones=1
bench-run: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@run=$(RUN); $(bench_arguments); \
	$(BENCH_BUILD)/verilator/$(BENCH_TOP) $$args 2>&1 | tee $(BENCH_BUILD)/logs/$(RUN).log

$(BENCH_BUILD)/files.f: rtl/focsani.f
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_SOURCES) > $@

# Every run in the four-state simulator, whose command tools/ gives as
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
bench-sim: $(BENCH_BUILD)/files.f
	@if [ -z '$(value simulate)' ]; then echo "bench-sim: no simulator command (simulate) is defined"; exit 1; fi
	@mkdir -p $(BENCH_BUILD)/sim
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(bench_arguments); \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(BENCH_BUILD)/files.f,$(BENCH_TOP),$$args) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	if [ -n "$$failed" ]; then echo "Failed runs:$$failed"; exit 1; fi; \
	echo "All bench runs passed"

# The bench with tb/enable_checks.sv bound into every tone buffer: gates open
# and SRAMs are enabled only for an access. Sign-off's design check takes no
# bench that binds into the design, so this is the project's own check
# (runs/enable_checks.rst); each run must also show the checker started.
ENABLE_BUILD := $(BENCH_BUILD)/enable
ENABLE_SOURCES = $(BENCH_SOURCES) tb/enable_checks.sv

$(ENABLE_BUILD)/verilator/$(BENCH_TOP): $(ENABLE_SOURCES) rtl/focsani.f
	@mkdir -p $(ENABLE_BUILD)
	@echo "Building the bench with the enable checks in Verilator"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(ENABLE_BUILD)/verilator -j $(BENCH_THREADS) -o $(BENCH_TOP) \
	  $(ENABLE_SOURCES) > $(ENABLE_BUILD)/verilator.log 2>&1 \
	  || (grep -A4 '%Error' $(ENABLE_BUILD)/verilator.log | head -40; exit 1)

.PHONY: enable-check
enable-check: $(ENABLE_BUILD)/verilator/$(BENCH_TOP)
	@mkdir -p $(ENABLE_BUILD)/logs
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(bench_arguments); \
	  log=$(ENABLE_BUILD)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ENABLE_BUILD)/verilator/$(BENCH_TOP) $$args > $$log 2>&1; status=$$?; \
	  grep -q '^ENABLE CHECKS on' $$log || status=1; \
	  $(bench_verdict); \
	done; \
	if [ -n "$$failed" ]; then echo "enable check: FAIL in$$failed"; exit 1; fi; \
	echo "enable check: PASS, every run with the checker bound"

bench-clean:
	rm -rf $(BENCH_BUILD)

# Bench, coverage, mutants and the planted faults in sign-off
# With --only the verdict line is always PARTIAL, so each check's status in the report
# decides: pass, or open where all that failed is on the pending list.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants,faults
FUNCTION_OUT := build/signoff_function
FUNCTION_THREADS ?= 4
FUNCTION_CONFIG ?= signoff/focsani.toml

function-check:
	@echo "Sign-off of $(FUNCTION_CHECKS) in $(FUNCTION_OUT)"
	@signoff run $(FUNCTION_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(FUNCTION_OUT); \
	status=$$?; \
	python3 -c 'import json, sys; \
	checks = json.load(open(sys.argv[1]))["checks"]; \
	states = {name: checks.get(name, {}).get("status", "not run") for name in sys.argv[2].split(",")}; \
	failed = [name for name, state in states.items() if state not in ("pass", "open")]; \
	print("function-check:", ", ".join(name + " " + state for name, state in states.items())); \
	print("function-check:", "FAIL" if failed else ("OPEN" if "open" in states.values() else "PASS")); \
	sys.exit(1 if failed else 0)' $(FUNCTION_OUT)/report.json $(FUNCTION_CHECKS) || status=1; \
	exit $$status

# The design and bench of the 1.2288 GHz grade, with the bench at its period
.PHONY: grade-function-check
grade-function-check: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory function-check FUNCTION_CONFIG=signoff/focsani_10x.toml FUNCTION_CHECKS=lock,design,bench \
	  FUNCTION_OUT=build/signoff_function_10x

# Reset reach: no register without aresetn's asynchronous clear reads one with
# it, in the RTL flattened by Yosys; the check must fail on its bad input first
RESET_REACH_BUILD := build/reset_reach
RESET_REACH_READ = read_slang --ignore-assertions --blackboxed-module fakeram_256x128

.PHONY: reset-reach
reset-reach: $(BENCH_RTL) tb/kit_cells.sv tb/fakeram_256x128.sv tests/unit/reset_reach_bad.sv scripts/reset_reach.py
	@mkdir -p $(RESET_REACH_BUILD)
	@yosys -q -l $(RESET_REACH_BUILD)/bad.log -p "$(RESET_REACH_READ) tests/unit/reset_reach_bad.sv --top reset_reach_bad; \
	  proc; flatten; memory -nomap; opt_clean; write_json $(RESET_REACH_BUILD)/bad.json" \
	  || { echo "reset reach: FAIL, Yosys did not read the bad input"; exit 1; }
	@python3 scripts/reset_reach.py $(RESET_REACH_BUILD)/bad.json --top reset_reach_bad --reset arst_n \
	  > $(RESET_REACH_BUILD)/bad.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(RESET_REACH_BUILD)/bad.txt; echo "reset reach: FAIL, the bad input was not found (exit $$status)"; exit 1; fi
	@echo "reset reach: the bad input fails, as it must"
	@yosys -q -l $(RESET_REACH_BUILD)/design.log -p "$(RESET_REACH_READ) $(BENCH_RTL) tb/kit_cells.sv tb/fakeram_256x128.sv \
	  --top $(TOP); proc; flatten; memory -nomap; opt_clean; write_json $(RESET_REACH_BUILD)/design.json" \
	  || { echo "reset reach: FAIL, Yosys did not read the RTL"; exit 1; }
	@python3 scripts/reset_reach.py $(RESET_REACH_BUILD)/design.json --top $(TOP) --reset aresetn

# Unit benches
# Each bench builds in Verilator under build/unit and prints one line: its name,
# PASS or FAIL, and what it checked. The target runs every bench to its end and
# fails if any fails, or fails to build or run.
UNIT_BUILD := build/unit
UNIT_THREADS := 4
UNIT_VERILATE = verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style
UNIT_PARTS := arith control storage ingress smoke
UNIT_ARITH := tb_conjugate_multiply tb_conjugate_full_scale tb_zc_descrambler tb_cordic tb_phase_fitter tb_derotator
UNIT_CASES = $(sort $(patsubst %/tones.hex,%,$(wildcard tests/cases/*/tones.hex)))
UNIT_SMOKE_SOURCES = $(BENCH_RTL) tb/kit_cells.sv tb/fakeram_256x128.sv tests/unit/focsani_smoke_tb.sv

# Verdict of one run: exit code, its pass line, and no error from the simulator
define unit_verdict
if [ $$status -eq 0 ] && grep -q '$(2)' $(1) && ! grep -q '%Error\|%Fatal' $(1); then verdict=PASS; else verdict=FAIL; fi
endef

define unit_line
printf '%-22s %s  %s\n' "$(1)" "$$verdict" "$(2)"
endef

.PHONY: unit $(addprefix unit-,$(UNIT_PARTS))

unit:
	@echo "Unit benches in $(UNIT_BUILD), Verilator with -j $(UNIT_THREADS)"
	@failed=""; \
	for part in $(UNIT_PARTS); do \
	  $(MAKE) --no-print-directory unit-$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL in$$failed"; exit 1; fi; \
	echo "unit: PASS, every bench passed"

# Arithmetic units against the model's vectors, one line a unit
unit-arith:
	@mkdir -p $(UNIT_BUILD)/arith
	@rm -f $(UNIT_BUILD)/arith/*.log
	@ARITH_BUILD=$(CURDIR)/$(UNIT_BUILD)/arith tests/unit/run_arith.sh 1 > $(UNIT_BUILD)/arith/run.log 2>&1; \
	script=$$?; failed=0; \
	for test in $(UNIT_ARITH); do \
	  log=$(UNIT_BUILD)/arith/$$test.log; \
	  if [ -f $$log ]; then status=0; else status=1; fi; \
	  $(call unit_verdict,$$log,^PASS); \
	  if [ $$verdict = PASS ]; then figure="$$(grep -m1 'checked' $$log)"; else figure="see $$log and $(UNIT_BUILD)/arith/run.log"; failed=1; fi; \
	  $(call unit_line,$$test,$$figure); \
	done; \
	if [ $$script -ne 0 ] || [ $$failed -ne 0 ]; then exit 1; fi

# Register file, AXI port and resets: three seeds at both clock alignments
unit-control:
	@mkdir -p $(UNIT_BUILD)/control
	@log=$(UNIT_BUILD)/control/run.log; \
	CONTROL_BUILD=$(UNIT_BUILD)/control tests/unit/run_control.sh > $$log 2>&1; status=$$?; \
	$(call unit_verdict,$$log,^PASS: every control path run passed); \
	if [ $$verdict = PASS ]; then \
	  figure="$$(grep -c '^  passed' $$log) runs, $$(awk '/^  passed/ {sum += $$2} END {print sum}' $$log) register file accesses checked"; \
	else \
	  figure="$$(grep -m1 '^FAIL' $$log || echo 'no verdict'), see $$log"; \
	fi; \
	$(call unit_line,tb_control,$$figure); \
	[ $$verdict = PASS ]

# Bank writer, tone buffer and correlator against the model's pair sums
unit-storage:
	@mkdir -p $(UNIT_BUILD)/storage
	@cd $(UNIT_BUILD)/storage; rm -f run.log; \
	python3 $(CURDIR)/tests/unit/make_correlator_cases.py 1 > cases.log 2>&1 \
	&& $(UNIT_VERILATE) --top-module tb_storage -Mdir obj -F $(CURDIR)/tests/unit/storage.f > build.log 2>&1 \
	&& ./obj/Vtb_storage +verilator+seed+1 > run.log 2>&1; status=$$?; \
	touch run.log; \
	$(call unit_verdict,run.log,^storage: PASS); \
	if [ $$verdict = PASS ]; then \
	  figure="$$(grep -m1 -o '[0-9]* cases' run.log): $$(sed -n 's/^storage: \(.*checked\)$$/\1/p' run.log)"; \
	else \
	  figure="$$(grep -m1 'FAIL\|%Error' run.log || echo 'did not build or run'), see $(UNIT_BUILD)/storage"; \
	fi; \
	$(call unit_line,tb_storage,$$figure); \
	[ $$verdict = PASS ]

# Tone ingress against a port model with faults, gaps and held last tones
unit-ingress:
	@mkdir -p $(UNIT_BUILD)/ingress
	@cd $(UNIT_BUILD)/ingress; rm -f run.log; \
	$(UNIT_VERILATE) --top-module tb_tone_ingress -Mdir obj -F $(CURDIR)/tests/unit/tone_ingress.f > build.log 2>&1 \
	&& ./obj/Vtb_tone_ingress +verilator+seed+1 > run.log 2>&1; status=$$?; \
	touch run.log; \
	$(call unit_verdict,run.log,^tone_ingress: PASS); \
	if [ $$verdict = PASS ]; then \
	  figure="$$(sed -n 's/^tone_ingress: \([0-9]* tones, .*\) discards.*/\1 discards/p' run.log)"; \
	else \
	  figure="$$(grep -m1 'FAIL\|%Error' run.log || echo 'did not build or run'), see $(UNIT_BUILD)/ingress"; \
	fi; \
	$(call unit_line,tb_tone_ingress,$$figure); \
	[ $$verdict = PASS ]

# The whole block on every bench case, each beat against the model's grid
unit-smoke:
	@mkdir -p $(UNIT_BUILD)/smoke
	@rm -f $(UNIT_BUILD)/smoke/*.log
	@$(UNIT_VERILATE) --timescale 1ns/1ps --top-module focsani_smoke_tb -Mdir $(UNIT_BUILD)/smoke/obj \
	  $(UNIT_SMOKE_SOURCES) > $(UNIT_BUILD)/smoke/build.log 2>&1; status=$$?; \
	failed=""; beats=0; cases=0; \
	for case in $(UNIT_CASES); do \
	  name=$$(basename $$case); log=$(UNIT_BUILD)/smoke/$$name.log; \
	  if [ $$status -eq 0 ]; then $(UNIT_BUILD)/smoke/obj/Vfocsani_smoke_tb +case=$$case > $$log 2>&1; run=$$?; else run=1; touch $$log; fi; \
	  if [ $$run -eq 0 ] && grep -q '^PASS focsani smoke' $$log && ! grep -q '%Error\|%Fatal' $$log; then \
	    cases=$$((cases + 1)); beats=$$((beats + $$(sed -n 's/^smoke: \([0-9]*\) of .*/\1/p' $$log))); \
	  else \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ] && [ -z "$$failed" ] && [ $$cases -gt 0 ]; then verdict=PASS; figure="$$cases cases, $$beats beats equal to the model"; \
	elif [ $$status -ne 0 ]; then verdict=FAIL; figure="did not build, see $(UNIT_BUILD)/smoke/build.log"; \
	else verdict=FAIL; figure="failed on$$failed, logs in $(UNIT_BUILD)/smoke"; fi; \
	$(call unit_line,focsani_smoke_tb,$$figure); \
	[ $$verdict = PASS ]
