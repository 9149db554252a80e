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
