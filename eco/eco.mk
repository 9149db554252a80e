# EVENTS.CLIPPED as an ECO on the routed database of release 1.1

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/clip.patch
ECO_COPIED = rtl tb model tests design.json
ECO_SOURCES = $(shell find $(ECO_COPIED) -type f | sort)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(TOP).v
ECO_CHANGES = $(ECO_DIR)/changes/changes.tcl
ECO_PARASITICS = $(ECO_DIR)/parasitics
ECO_DB = $(ECO_DIR)/final/eco.odb
ECO_DEF = $(ECO_DIR)/final/eco.def
ECO_NETLIST = $(ECO_DIR)/final/eco.v
ECO_GDS = $(ECO_DIR)/final/eco.gds
ECO_CHAINS = $(ECO_DIR)/final/chains.txt
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_clip.full

.PHONY: eco eco-source eco-synth eco-function eco-signoff

eco: $(ECO_GDS)
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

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

# Register cones that the change adds or alters, against the frozen netlist
$(ECO_CHANGES): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) eco/changes.txt eco/cones.py scripts/netlist.py scripts/cell_models.py
	@mkdir -p $(@D)
	@echo "eco: changed cones"
	@python3 eco/cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --start $(FINAL_NETLIST) \
	  --changes eco/changes.txt --tcl $@ --report $(@D)/difference.txt $(SLOW_LIBS) > $(@D)/cones.log 2>&1 \
	  || { cat $(@D)/cones.log; exit 1; }
	@grep "^cones: [0-9]* cells" $(@D)/cones.log

# The ECO's GDS: its DEF with the cells' layouts
$(ECO_DIR)/final/gds.sha: $(ECO_DEF) flow/gds.py FORCE
	$(call input_hash,gds)
$(ECO_GDS): $(ECO_DIR)/final/gds.sha
	@echo "eco: gds"
	@TOP=$(TOP) DEF=$(ECO_DEF) OUTPUT=$@ $(PIN) $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# The patched bench on the patched RTL by sign-off's bench check, and the unit
# benches that the patch touches, in the copy
ECO_FUNCTION_OUT = $(BUILD)/signoff/$(TOP)_clip.function
ECO_UNIT_PARTS = arith smoke
eco-function: $(ECO_DESIGN)
	@echo "eco: sign-off of design and bench on the patched copy, in $(ECO_FUNCTION_OUT)"
	@$(PIN) signoff run signoff/$(TOP)_clip.toml --only design,bench --out $(ECO_FUNCTION_OUT) -j 4 > $(ECO_DIR)/function.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(ECO_DIR)/function.log; \
	  grep -q '^PASS  bench' $(ECO_DIR)/function.log && grep -q '^PASS  design' $(ECO_DIR)/function.log || status=1; \
	  [ $$status -eq 0 ] || { echo "eco: FAIL, the patched bench"; exit 1; }
	@failed=""; for part in $(ECO_UNIT_PARTS); do \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/tests.mk unit-$$part UNIT_BUILD=unit || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: FAIL, unit benches of the patched copy:$$failed"; exit 1; fi

# Sign-off of the ECO's layout, then the project's checks on it
eco-signoff: eco $(ECO_DESIGN)
	@echo "sign-off of the ECO: every check, in $(ECO_SIGNOFF_OUT)"
	@status=0; \
	$(PIN) signoff run signoff/$(TOP)_clip.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) checks CHECK_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_NETLIST) CHECK_CHAINS=$(ECO_CHAINS) \
	  CHECK_DEF=$(ECO_DEF) CHECK_CLOCK_DEF=$(ECO_DEF) CHECK_SOURCE=$(ECO_SRC) || status=1; \
	exit $$status

# Sign-off's parasitics of the frozen design, which the ECO starts from
$(ECO_PARASITICS)/SS.spef: $(FINAL_DEF) $(FINAL_GDS) signoff/$(TOP).toml
	@echo "eco: sign-off's parasitics of the frozen design"
	@$(PIN) signoff run signoff/$(TOP).toml --only parasitics --out $(ECO_DIR)/start -j $(THREADS) > $(ECO_DIR)/start.log 2>&1; \
	  test -f $(ECO_DIR)/start/parasitics/SS.spef -a -f $(ECO_DIR)/start/parasitics/FF.spef \
	  || { tail -5 $(ECO_DIR)/start.log; echo "eco: FAIL, no parasitics of the frozen design"; exit 1; }
	@mkdir -p $(@D)
	@for corner in SS FF; do sed '/^\*DATE/d' $(ECO_DIR)/start/parasitics/$$corner.spef > $(@D)/$$corner.spef; done
$(ECO_PARASITICS)/FF.spef: $(ECO_PARASITICS)/SS.spef
