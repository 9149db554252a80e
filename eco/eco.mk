# EVENTS.OVERRUN as a metal-only ECO on the routed database of release 2.0

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/overrun.patch
ECO_COPIED = rtl tb model tests design.json
ECO_SOURCES = $(shell find $(ECO_COPIED) -type f | sort)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(TOP).v
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_TOML = signoff/$(TOP)_overrun.toml
ECO_DB = $(ECO_DIR)/final/eco.odb
ECO_DEF = $(ECO_DIR)/final/eco.def
ECO_NETLIST = $(ECO_DIR)/final/eco.v
ECO_GDS = $(ECO_DIR)/final/eco.gds
ECO_LAYERS = $(ECO_DIR)/final/layers.txt
ECO_UNROUTED = $(ECO_DIR)/final/unrouted.def

ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_overrun.full
# Release 2.0's final DEF, which the rebuilt base must equal byte for byte
ECO_BASE_SHA256 = 745e453195a6f340e0b179df7aabfd107ac504e890d8d20261ff1aad4f74f00c

.PHONY: eco eco-source eco-synth eco-function eco-layers eco-signoff eco-check

eco: $(ECO_GDS) $(ECO_LAYERS)
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# The base: the rebuilt final DEF is release 2.0's
$(ECO_DIR)/base.ok: $(FINAL_DEF)
	@mkdir -p $(@D)
	@found=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	  if [ "$$found" != "$(ECO_BASE_SHA256)" ]; then echo "eco: FAIL, $(FINAL_DEF) is not release 2.0's final DEF (SHA-256 $$found)"; rm -f $@; exit 1; fi; \
	  echo "eco: base $(FINAL_DEF) is release 2.0's, SHA-256 $$found"; echo $$found > $@

# The scratch DEF of the route with every other wire held, and the routed
# nets spliced into the change
$(ECO_DIR)/final/held.def: $(ECO_UNROUTED) $(FINAL_DEF) eco/hold_route.py
	@python3 eco/hold_route.py hold --def $(ECO_UNROUTED) --start $(FINAL_DEF) --nets $(ECO_UNROUTED:.def=.nets) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $@ > $(@D)/hold.log 2>&1 || { tail -5 $(@D)/hold.log; exit 1; }
	@tail -1 $(@D)/hold.log
$(ECO_DIR)/final/spliced.def: $(ECO_UNROUTED) $(ECO_DIR)/final/routed.def eco/hold_route.py
	@python3 eco/hold_route.py splice --def $(ECO_UNROUTED) --nets $(ECO_UNROUTED:.def=.nets) \
	  --routed $(ECO_DIR)/final/routed.def --output $@ > $(@D)/splice.log 2>&1 || { tail -5 $(@D)/splice.log; exit 1; }
	@tail -1 $(@D)/splice.log

# The ECO's GDS: its DEF with the cells' layouts
$(ECO_DIR)/final/gds.sha: $(ECO_DEF) flow/gds.py FORCE
	$(call input_hash,gds)
$(ECO_GDS): $(ECO_DIR)/final/gds.sha
	@echo "eco: gds"
	@TOP=$(TOP) DEF=$(ECO_DEF) OUTPUT=$@ $(PIN) $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# Layers whose shapes differ from release 2.0's, and the nets that changed
# each; the layers that carry no signal must not change
eco-layers: $(ECO_LAYERS)
$(ECO_LAYERS): $(ECO_DEF) $(FINAL_DEF) eco/layers.py
	@python3 eco/layers.py --start $(FINAL_DEF) --final $(ECO_DEF) --held V7,M8,V8,M9 > $@.new; status=$$?; \
	  grep '^layers:' $@.new; [ $$status -eq 0 ] || { rm -f $@.new; exit 1; }; mv $@.new $@

# Patched copy of the sources, made again when the patch or a source changes
$(ECO_SRC)/inputs.sha: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call input_hash,patch)
$(ECO_SRC)/sources.sha: $(ECO_SRC)/inputs.sha
	@echo "eco: patched copy of the sources"
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) || { echo "eco: FAIL, the patch does not apply"; exit 1; }
	@cd $(ECO_SRC) && find $(ECO_COPIED) -type f | sort | xargs sha256sum > $(CURDIR)/$@
	@grep ' rtl/' $@ > $(ECO_SRC)/rtl.sha.new; \
	  if cmp -s $(ECO_SRC)/rtl.sha.new $(ECO_SRC)/rtl.sha; then rm $(ECO_SRC)/rtl.sha.new; else mv $(ECO_SRC)/rtl.sha.new $(ECO_SRC)/rtl.sha; fi
$(ECO_SRC)/rtl.sha: $(ECO_SRC)/sources.sha

# The copy's design for sign-off: its own files, bench and cases
$(ECO_DESIGN): $(ECO_SRC)/sources.sha eco/design.py
	@python3 eco/design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --output $@

# The patched bench on the patched RTL by sign-off's bench check, then the
# unit benches that the patch touches, in the copy
ECO_FUNCTION_OUT = $(BUILD)/signoff/$(TOP)_overrun.function
ECO_UNIT_PARTS = control smoke
eco-function: $(ECO_DESIGN)
	@echo "eco: sign-off of design and bench on the patched copy, in $(ECO_FUNCTION_OUT)"
	@$(PIN) signoff run $(ECO_TOML) --only design,bench --out $(ECO_FUNCTION_OUT) -j 4 > $(ECO_DIR)/function.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(ECO_DIR)/function.log; \
	  grep -q '^PASS  bench' $(ECO_DIR)/function.log && grep -q '^PASS  design' $(ECO_DIR)/function.log || status=1; \
	  [ $$status -eq 0 ] || { echo "eco: FAIL, the patched bench"; exit 1; }
	@failed=""; for part in $(ECO_UNIT_PARTS); do \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/tests.mk unit-$$part UNIT_BUILD=unit || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: FAIL, unit benches of the patched copy:$$failed"; exit 1; fi

# Sign-off of the ECO's layout with its own configuration, then the project's
# checks on it, from the patched copy's RTL and bench
eco-signoff: eco $(ECO_DESIGN) $(ECO_SYNTH_NETLIST)
	@echo "sign-off of the ECO: every check, in $(ECO_SIGNOFF_OUT)"
	@status=0; \
	$(PIN) signoff run $(ECO_TOML) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) checks CHECK_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_NETLIST) CHECK_DEF=$(ECO_DEF) \
	  CHECK_CLOCK_DEF=$(ECO_DEF) CHECK_SOURCE=$(ECO_SRC) || status=1; \
	exit $$status

# The ECO from a checkout: release 2.0 rebuilt, the ECO on it, its layers,
# and sign-off's equivalence with the patched copy's netlist and its frozen
# check against release 2.0's layout
ECO_CHECK_OUT = $(BUILD)/signoff/$(TOP)_overrun.check
eco-check: eco $(ECO_DESIGN) $(ECO_SYNTH_NETLIST)
	@echo "eco: sign-off of equivalence and the frozen items, in $(ECO_CHECK_OUT)"
	@$(PIN) signoff run $(ECO_TOML) --only equiv,frozen --out $(ECO_CHECK_OUT) -j $(THREADS) > $(ECO_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(ECO_DIR)/check.log; \
	  grep -q '^PASS  equiv' $(ECO_DIR)/check.log && grep -q '^PASS  frozen' $(ECO_DIR)/check.log || status=1; \
	  [ $$status -eq 0 ] || { echo "eco: FAIL, equivalence or the frozen items"; exit 1; }

# Tests of the ECO scripts

ECO_TEST_DIR = $(BUILD)/eco/test
ECO_CONES_LIBS = $(filter %SEQ_LVT_SS_nldm_220123.lib %SIMPLE_LVT_SS_nldm_211120.lib.gz \
  %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))
ECO_CONES_EXPECTED ?= tests/eco/cones_expected

.PHONY: eco-cones-test

# Changed cones of two small netlists: once found by structure, once from the
# list of changed pins, each against the expected report
eco-cones-test:
	@mkdir -p $(ECO_TEST_DIR)
	@echo "eco test: changed cones of tests/eco/cones_old.v and tests/eco/cones_new.v"
	@for mode in found listed; do \
	  $(PIN) python3 eco/cones.py --old tests/eco/cones_old.v --new tests/eco/cones_new.v \
	    $$([ $$mode = listed ] && echo --changes tests/eco/cones_changes.txt) \
	    --report $(ECO_TEST_DIR)/cones_$$mode.txt --tcl $(ECO_TEST_DIR)/cones_$$mode.tcl \
	    $(ECO_CONES_LIBS) > $(ECO_TEST_DIR)/cones_$$mode.log 2>&1 \
	    || { cat $(ECO_TEST_DIR)/cones_$$mode.log; echo "eco test: FAIL, cones.py stopped ($$mode)"; exit 1; }; \
	  diff -u $(ECO_CONES_EXPECTED).txt $(ECO_TEST_DIR)/cones_$$mode.txt \
	    && diff -u $(ECO_CONES_EXPECTED).tcl $(ECO_TEST_DIR)/cones_$$mode.tcl \
	    || { echo "eco test: FAIL, cones ($$mode) differ from $(ECO_CONES_EXPECTED)"; exit 1; }; \
	  echo "eco test: cones ($$mode) as expected"; \
	done
