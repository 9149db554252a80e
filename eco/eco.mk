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
