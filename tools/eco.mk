# Tool commands of the ECO

# Synthesis of the patched copy, with the flow's script and settings
$(ECO_DIR)/synth/inputs.sha: tools/synth.tcl $(ECO_SRC)/rtl.sha $(SDC_FUNC) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha
	@echo "eco: synthesis of the patched copy, $(THREADS) threads"
	@SYNTH_ROOT=$(ECO_SRC) SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES=$(RTL_LIST) SYNTH_LANES=$(LANES) SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LATE_ENDS="$(SYNTH_LATE_ENDS)" \
	$(PIN) $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log; cat $(@D)/counts.txt

# The ECO on the frozen design's routed database, with sign-off's parasitics of it
$(ECO_DIR)/final/inputs.sha: $(FINAL_DB) $(ECO_CHANGES) eco/clip.tcl flow/setup.tcl flow/settings.tcl flow/stitch.tcl \
  $(SDC_FUNC) $(HOOKS)/repair.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef FORCE
	$(call input_hash,$(PNR_VERSION))
$(ECO_DB): $(ECO_DIR)/final/inputs.sha
	@echo "eco: EVENTS.CLIPPED on the routed database"
	@INPUT=$(FINAL_DB) SDC=$(SDC_FUNC) OUTPUT=$@ FAST_LIBS="$(FAST_LIBS)" CHANGES=$(ECO_CHANGES) \
	  SIGNOFF_SPEF=$(ECO_PARASITICS) CHAINS=$(ECO_CHAINS) \
	  $(PNR_RUN) eco/clip.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -h "^start:\|^routed:\|^repaired:\|^eco: [^ ]\|^antennas:" $(@D)/eco.log
$(ECO_DEF) $(ECO_NETLIST) $(ECO_CHAINS) $(ECO_DIR)/final/eco.txt: $(ECO_DB)
