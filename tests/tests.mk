# Testbench runs

BENCH_BUILD := build/bench
BENCH_TOP := focsani_tb
BENCH_RUNS := workload quarter idle mixed fullscale narrow axi resets backpressure malformed phase_wrap early_commit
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

bench-clean:
	rm -rf $(BENCH_BUILD)

# Bench, coverage and mutants in sign-off
# With --only the verdict line is always PARTIAL, so each check's status in the report
# decides: pass, or open where all that failed is on the pending list.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_OUT := build/signoff_function
FUNCTION_THREADS ?= 4

function-check:
	@echo "Sign-off of $(FUNCTION_CHECKS) in $(FUNCTION_OUT)"
	@signoff run signoff/focsani.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) --out $(FUNCTION_OUT); \
	status=$$?; \
	python3 -c 'import json, sys; \
	checks = json.load(open(sys.argv[1]))["checks"]; \
	states = {name: checks.get(name, {}).get("status", "not run") for name in sys.argv[2].split(",")}; \
	failed = [name for name, state in states.items() if state not in ("pass", "open")]; \
	print("function-check:", ", ".join(name + " " + state for name, state in states.items())); \
	print("function-check:", "FAIL" if failed else ("OPEN" if "open" in states.values() else "PASS")); \
	sys.exit(1 if failed else 0)' $(FUNCTION_OUT)/report.json $(FUNCTION_CHECKS) || status=1; \
	exit $$status
