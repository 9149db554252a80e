# Tests of the metal-only procedure

ECO_DIR = $(BUILD)/eco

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

# Metal-only route test: the change of tests/eco/route_test.patch in spare
# cells on a copy of the final database, its nets routed with every other wire
# held (tools/eco.mk runs the router, synthesis and the equivalence check);
# then the held wires compared with the start, and sign-off's DRC, LVS,
# equivalence and frozen items on the copy. make signoff runs it.
ECO_ROUTE_DIR ?= $(BUILD)/eco/route_test
ECO_ROUTE_PATCH ?= tests/eco/route_test.patch
ECO_ROUTE_CHANGES ?= tests/eco/route_test_changes.txt
ECO_ROUTE_SRC = $(ECO_ROUTE_DIR)/src
ECO_ROUTE_COPIED = rtl design.json
ECO_ROUTE_SYNTH = $(ECO_ROUTE_DIR)/synth/$(TOP).v
ECO_ROUTE_DESIGN = $(ECO_ROUTE_DIR)/design.json
ECO_ROUTE_CONES = $(ECO_ROUTE_DIR)/cones.tcl
ECO_ROUTE_WORK = $(ECO_ROUTE_DIR)/final
ECO_ROUTE_BASE = $(ECO_ROUTE_WORK)/base.odb
ECO_ROUTE_UNROUTED = $(ECO_ROUTE_WORK)/unrouted.def
ECO_ROUTE_DB = $(ECO_ROUTE_WORK)/eco.odb
ECO_ROUTE_DEF = $(ECO_ROUTE_WORK)/eco.def
ECO_ROUTE_NETLIST = $(ECO_ROUTE_WORK)/eco.v
ECO_ROUTE_GDS = $(ECO_ROUTE_WORK)/eco.gds
ECO_ROUTE_LAYERS = $(ECO_ROUTE_WORK)/layers.txt
ECO_ROUTE_EQUIV = $(ECO_ROUTE_DIR)/equivalence
ECO_ROUTE_TOML = signoff/$(TOP)_metal_test.toml
ECO_ROUTE_SIGNOFF = $(BUILD)/signoff/$(TOP)_metal_test
ECO_ROUTE_CHECKS = drc lvs equiv frozen
ECO_ROUTE_RECORD = $(ECO_ROUTE_DIR)/record.txt

# Seconds that each step of the router, synthesis, equivalence or a script may take
ECO_ROUTE_LIMIT = 3600
ECO_ROUTE_TIMEOUT = timeout $(ECO_ROUTE_LIMIT)

# End a step: its time for the record, and a FAIL line on an error or a
# time-out (status 124 from timeout)
define eco_route_end
took=$$(( $$(date +%s) - start )); mkdir -p $(ECO_ROUTE_DIR)/times; echo "$(1) $$took" > $(ECO_ROUTE_DIR)/times/$(subst $(space),_,$(1)); \
if [ $$status -eq 124 ]; then echo "eco route test: FAIL, $(1) timed out after $(ECO_ROUTE_LIMIT) s"; exit 1; fi; \
if [ $$status -ne 0 ]; then echo "eco route test: FAIL, $(1) stopped (exit $$status), log $(2)"; exit 1; fi; \
echo "eco route test: $(1), $$took s"
endef

.PHONY: eco-route-test

# Patched copy of the sources, made again when the patch or a source changes
$(ECO_ROUTE_SRC)/inputs.sha: $(ECO_ROUTE_PATCH) $(shell find $(ECO_ROUTE_COPIED) -type f) FORCE
	$(call input_hash,patch)
$(ECO_ROUTE_SRC)/sources.sha: $(ECO_ROUTE_SRC)/inputs.sha
	@echo "eco route test: patched copy of the sources, $(ECO_ROUTE_PATCH)"
	@rm -rf $(addprefix $(ECO_ROUTE_SRC)/,$(ECO_ROUTE_COPIED)) && mkdir -p $(ECO_ROUTE_SRC) $(ECO_ROUTE_WORK)
	@cp -r $(ECO_ROUTE_COPIED) $(ECO_ROUTE_SRC)/
	@patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_ROUTE_SRC) < $(ECO_ROUTE_PATCH) \
	  || { echo "eco route test: FAIL, $(ECO_ROUTE_PATCH) does not apply"; exit 1; }
	@cd $(ECO_ROUTE_SRC) && find $(ECO_ROUTE_COPIED) -type f | sort | xargs sha256sum > $(abspath $@)

# The copy's design file for sign-off: its RTL, the project's bench
$(ECO_ROUTE_DESIGN): $(ECO_ROUTE_SRC)/sources.sha eco/design.py
	@python3 eco/design.py --design $(ECO_ROUTE_SRC)/design.json --root $(ECO_ROUTE_SRC) --output $@ \
	  || { echo "eco route test: FAIL, no design file of the copy"; exit 1; }

# Changed cones of the listed register pins, from the flow's synthesized
# netlist to the copy's, reusing the nets that the final netlist still has.
# Synthesis of the changed RTL rebuilds much of the rest differently, so only
# the listed pins are taken, and equivalence judges the whole netlist.
$(ECO_ROUTE_CONES): $(SYNTH_NETLIST) $(ECO_ROUTE_SYNTH) $(FINAL_DB) $(ECO_ROUTE_CHANGES) eco/cones.py
	@start=$$(date +%s); \
	$(ECO_ROUTE_TIMEOUT) $(PIN) python3 eco/cones.py --old $(SYNTH_NETLIST) --new $(ECO_ROUTE_SYNTH) --start $(FINAL_NETLIST) \
	  --changes $(ECO_ROUTE_CHANGES) --report $(ECO_ROUTE_DIR)/cones.txt --tcl $@ $(SLOW_LIBS) > $(ECO_ROUTE_DIR)/cones.log 2>&1; status=$$?; \
	grep '^cones:\|^FAIL' $(ECO_ROUTE_DIR)/cones.log | grep -v 'changed, not taken$$'; \
	echo "cones: $$(grep -c 'changed, not taken$$' $(ECO_ROUTE_DIR)/cones.log) other register pins differ in structure after synthesis, not taken"; \
	$(call eco_route_end,changed cones,$(ECO_ROUTE_DIR)/cones.log)

# Copy of the final database, which the change reads; the flow's own
# database and DEF are hashed first, and again at the end
$(ECO_ROUTE_BASE): $(FINAL_DB) $(FINAL_DEF)
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DB) $(FINAL_DEF) > $(ECO_ROUTE_DIR)/base.sha
	@cp $(FINAL_DB) $@
	@echo "eco route test: copy of $(FINAL_DB), SHA-256 $$(cut -c1-12 $(ECO_ROUTE_DIR)/base.sha | head -1)..."

# The scratch DEF with every other wire held, and the routed nets spliced
# into the change
$(ECO_ROUTE_WORK)/held.def: $(ECO_ROUTE_UNROUTED) $(FINAL_DEF) eco/hold_route.py
	@start=$$(date +%s); \
	$(ECO_ROUTE_TIMEOUT) $(PIN) python3 eco/hold_route.py hold --def $(ECO_ROUTE_UNROUTED) --start $(FINAL_DEF) --nets $(ECO_ROUTE_UNROUTED:.def=.nets) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $@ > $(@D)/hold.log 2>&1; status=$$?; \
	grep '^hold-route:' $(@D)/hold.log; \
	$(call eco_route_end,held wires,$(@D)/hold.log)
$(ECO_ROUTE_WORK)/spliced.def: $(ECO_ROUTE_UNROUTED) $(ECO_ROUTE_WORK)/routed.def eco/hold_route.py
	@start=$$(date +%s); \
	$(ECO_ROUTE_TIMEOUT) $(PIN) python3 eco/hold_route.py splice --def $(ECO_ROUTE_UNROUTED) --nets $(ECO_ROUTE_UNROUTED:.def=.nets) \
	  --routed $(ECO_ROUTE_WORK)/routed.def --output $@ > $(@D)/splice.log 2>&1; status=$$?; \
	grep '^hold-route:' $(@D)/splice.log; \
	$(call eco_route_end,splice,$(@D)/splice.log)

# Layers and nets that differ from the start: every other net's wires and
# every old wire of a net that gained a pin as they were, and the layers that
# carry no signal unchanged
$(ECO_ROUTE_LAYERS): $(ECO_ROUTE_DB) $(FINAL_DEF) eco/layers.py
	@start=$$(date +%s); \
	$(ECO_ROUTE_TIMEOUT) $(PIN) python3 eco/layers.py --start $(FINAL_DEF) --final $(ECO_ROUTE_DEF) --held V7,M8,V8,M9 \
	  --nets $(ECO_ROUTE_UNROUTED:.def=.nets) > $@.new 2>&1; status=$$?; \
	grep '^layers:' $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@; fi; \
	$(call eco_route_end,held wires compared,$@.new)

# The copy's GDS: its DEF with the cells' layouts
$(ECO_ROUTE_GDS): $(ECO_ROUTE_DB) flow/gds.py
	@start=$$(date +%s); \
	TOP=$(TOP) DEF=$(ECO_ROUTE_DEF) OUTPUT=$@ $(ECO_ROUTE_TIMEOUT) $(PIN) $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1; status=$$?; \
	tail -1 $(@D)/gds.log; \
	$(call eco_route_end,gds,$(@D)/gds.log)

# Sign-off's DRC and LVS of the copy's GDS, its netlist proved equal to the
# copy's synthesized netlist, and the frozen items against the start; each
# named check must print its PASS line
$(ECO_ROUTE_DIR)/signoff.pass: $(ECO_ROUTE_LAYERS) $(ECO_ROUTE_DIR)/equivalence.pass $(ECO_ROUTE_GDS) $(ECO_ROUTE_DESIGN) \
  $(ECO_ROUTE_DB) $(ECO_ROUTE_SYNTH) $(ECO_ROUTE_TOML)
	@rm -f $@
	@echo "eco route test: sign-off of $(subst $(space),$(comma),$(ECO_ROUTE_CHECKS)) on the copy, in $(ECO_ROUTE_SIGNOFF)"
	@start=$$(date +%s); \
	$(PIN) signoff run $(ECO_ROUTE_TOML) --only $(subst $(space),$(comma),$(ECO_ROUTE_CHECKS)) -D test=$(ECO_ROUTE_DIR) -D start=$(FINAL_DEF) \
	  --out $(ECO_ROUTE_SIGNOFF) -j $(THREADS) > $(ECO_ROUTE_DIR)/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +note:' $(ECO_ROUTE_DIR)/signoff.log; \
	for check in $(ECO_ROUTE_CHECKS); do \
	  grep -q "^PASS  $$check " $(ECO_ROUTE_DIR)/signoff.log || { echo "eco route test: FAIL, sign-off's $$check did not pass"; status=1; }; \
	done; \
	$(call eco_route_end,sign-off,$(ECO_ROUTE_DIR)/signoff.log)
	@touch $@

# The test: its record of the change, the nets rerouted, the layers changed,
# the verdicts and the time of each step
eco-route-test: $(ECO_ROUTE_DIR)/signoff.pass
	@sha256sum --quiet -c $(ECO_ROUTE_DIR)/base.sha || { echo "eco route test: FAIL, the flow's final database or DEF changed during the test"; exit 1; }
	@{ echo "Metal-only route test, written by make eco-route-test"; \
	  echo "base: $(FINAL_DB) and $(FINAL_DEF), unchanged by the test"; \
	  awk '{print "base: SHA-256 " $$1 ", " $$2}' $(ECO_ROUTE_DIR)/base.sha; \
	  echo "change: $(ECO_ROUTE_PATCH), register pins of $(ECO_ROUTE_CHANGES)"; \
	  grep '^metal-only: .* on spare_\|^metal-only: .* from \|^metal-only: .* drives ' $(ECO_ROUTE_WORK)/change.log; \
	  echo "nets rerouted: $$(wc -l < $(ECO_ROUTE_UNROUTED:.def=.nets))"; \
	  sed 's/^/net rerouted: /' $(ECO_ROUTE_UNROUTED:.def=.nets); \
	  grep '^layers:\|^layer ' $(ECO_ROUTE_LAYERS); \
	  grep -h '^final:' $(ECO_ROUTE_WORK)/final.log; \
	  grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_ROUTE_DIR)/signoff.log; \
	  python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("frozen: " + ", ".join("%s %s" % (name, figures[name]) for name in sys.argv[2:]))' $(ECO_ROUTE_SIGNOFF)/report.json \
	    cells_added cells_removed cells_moved cells_resized nets_rerouted; \
	  ls -tr $(ECO_ROUTE_DIR)/times | while read step; do sed 's/^\(.*\) \([0-9]*\)$$/time: \1, \2 s/' $(ECO_ROUTE_DIR)/times/$$step; done; } \
	  > $(ECO_ROUTE_RECORD)
	@for section in '^metal-only: .* on spare_' '^nets rerouted: [0-9]' '^layers: [0-9]* layers changed' \
	  '^final: 0 routing violations' '^PASS  drc' '^PASS  lvs' '^PASS  equiv' '^PASS  frozen' '^frozen: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0' \
	  '^time: sign-off'; do \
	  grep -q "$$section" $(ECO_ROUTE_RECORD) || { echo "eco route test: FAIL, the record lacks a line of $$section"; exit 1; }; \
	done
	@echo "eco route test: record in $(ECO_ROUTE_RECORD)"
	@grep '^layers: [0-9]* layers changed\|^nets rerouted' $(ECO_ROUTE_RECORD)
	@echo "eco route test: PASS, $$(cat $(ECO_ROUTE_DIR)/times/* | awk '{sum += $$NF} END {print sum}') s in the steps"
