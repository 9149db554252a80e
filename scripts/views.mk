# Read-back of the hand-off views

# The sign-off run of each grade on the same layout, whose slack the netlist,
# SPEF and Liberty views must give again; VIEWS_SIGNOFF_<grade> names another
views_signoff = $(or $(VIEWS_SIGNOFF_$(1)),$(BUILD)/signoff/$(1).full/report.json)
VIEWS_JOBS ?= 4
STA_RUN = $(PIN) sta -no_splash -threads 1 -exit scripts/views_timing.tcl

# Clock-edge sessions: a grade, a corner and the edge at clk (sharp, or the
# driving cell's), named focsani_10x_SS_sharp
CLOCK_EDGES = sharp buffer
EDGE_CHECKS = $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(foreach edge,$(CLOCK_EDGES),\
  $(VIEWS_CHECK)/edges_$(grade)_$(corner)_$(edge).txt)))
edge_words = $(subst _, ,$*)
edge_kind = $(lastword $(edge_words))
edge_corner = $(word $(words $(edge_words)),x $(edge_words))
edge_grade = $(subst $(space),_,$(strip $(filter-out $(edge_corner) $(edge_kind),$(edge_words))))

VIEWS_CHECKS = $(foreach stem,$(VIEW_STEMS),$(VIEWS_CHECK)/sdc_$(stem)_source.txt $(VIEWS_CHECK)/sdc_$(stem)_view.txt \
  $(VIEWS_CHECK)/flat_$(stem).txt $(VIEWS_CHECK)/top_$(stem).txt) $(EDGE_CHECKS) $(VIEWS_CHECK)/route.def

.PHONY: views-timing clock-edge-check lef-compare

# Flat timing of the netlist and SPEF views with an SDC view, against sign-off
# and as the Liberty view's reference. The timer is sta, sign-off's, except in
# shift: sta passes no clock edge through a clock gate whose test enable is
# held at 1, so it leaves the gated registers untimed there, and both sides of
# the shift check run in the timer that wrote the views.
liberty_run = $(if $(filter shift,$(view_mode)),$(CHECK_RUN),$(STA_RUN))
$(VIEWS_CHECK)/flat_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEWS_DIR)/$(TOP)_%.sdc scripts/views_timing.tcl
	@mkdir -p $(@D)
	@echo "views check: netlist and SPEF, $(view_mode) at $(view_corner)$(if $(filter shift,$(view_mode)),, for $(view_grade))"
	@LIBS="$(call view_libs,$(view_corner))" NETLIST=$(VIEWS_DIR)/$(TOP).v TOP=$(TOP) \
	  SPEF=$(VIEWS_DIR)/$(TOP)_$(view_corner).spef SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc OUTPUT=$@ \
	  $(liberty_run) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# The block as one cell of a mode's Liberty view in a wrapper with the same
# ports, timed with the shipped SDC view, whose driving cells come from the
# corner's cell libraries; the view's units (ps, fF) hold, since it is read
# first
$(VIEWS_CHECK)/wrapper.v: $(VIEWS_DIR)/$(TOP).v scripts/views_check.py
	@mkdir -p $(@D)
	@python3 scripts/views_check.py --netlist $< --wrapper $@
$(VIEWS_CHECK)/top_%.txt: $(VIEW_LIBERTY) $(VIEWS_CHECK)/wrapper.v $(VIEWS_DIR)/$(TOP)_%.sdc scripts/views_timing.tcl
	@echo "views check: Liberty of $(view_mode) at $(view_corner) as a cell$(if $(filter shift,$(view_mode)),, for $(view_grade))"
	@LIBS="$(call view_liberty,$(view_mode),$(view_corner)) $(call view_libs,$(view_corner))" NETLIST=$(VIEWS_CHECK)/wrapper.v \
	  TOP=$(TOP)_top SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc OUTPUT=$@ \
	  $(liberty_run) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# The paths between aclk and clk in sign-off's timer and constraints at the
# grade's period, with each clock pin driven from a sharp edge or from the
# driving cell's
$(VIEWS_CHECK)/edges_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) $(SDC_FUNC) scripts/clock_edges.tcl
	@mkdir -p $(@D)
	@echo "views check: clock edges of $(edge_grade) at $(edge_corner), clk $(edge_kind)"
	@LIBS="$(call view_libs,$(edge_corner))" NETLIST=$(VIEWS_DIR)/$(TOP).v TOP=$(TOP) SPEF=$(VIEWS_DIR)/$(TOP)_$(edge_corner).spef \
	  SDC=$(SDC_FUNC) SIGNOFF_MODE=func CLK_PERIOD=$(call grade_period,$(edge_grade)) CLK_EDGE=$(edge_kind) OUTPUT=$@ \
	  $(PIN) sta -no_splash -threads 1 -exit scripts/clock_edges.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

views-timing: $(VIEWS_CHECKS)

# Setup and hold between the clocks for every edge at the clock pins, from
# sharp to the driving cell's, at both grades and corners
clock-edge-check: $(EDGE_CHECKS)
	@python3 scripts/views_check.py --edges $(VIEWS_CHECK) --grades "$(GRADES)" --corners "$(VIEW_CORNERS)"

# Every comparison, after the timing sessions, four at a time: the clock
# edges, then every view against the layout, its source and sign-off
views-check: views
	@$(foreach grade,$(GRADES),test -f $(call views_signoff,$(grade)) || \
	  { echo "views check: FAIL, no sign-off report of $(grade), $(call views_signoff,$(grade))"; exit 1; };)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-timing
	@status=0; \
	$(MAKE) --no-print-directory clock-edge-check || status=1; \
	python3 scripts/views_check.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --views $(VIEWS_DIR) \
	  --route $(VIEWS_CHECK)/route.def --route-drc $(VIEWS_CHECK)/route.drc --check $(VIEWS_CHECK) \
	  $(foreach grade,$(GRADES),--signoff $(grade)=$(call views_signoff,$(grade))) \
	  --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" || status=1; \
	exit $$status

# The abstract against release 2.0's, from a reference that scripts/views_check.py
# --lef-reference wrote from that release's LEF: size, pins and pin layers
# equal, shapes and obstructions listed. The compact derivative's abstract is
# held to its own reference of release 4.0, which make lef-reference writes,
# and to release 2.0's ports, directions, layers and order.
ifeq ($(OUTLINE),compact)
LEF_REFERENCE = scripts/lef_compact.txt
else
LEF_REFERENCE = $(PIN_REFERENCE)
endif
lef-compare: $(VIEWS_DIR)/$(TOP).lef $(LEF_REFERENCE)
	@python3 scripts/views_check.py --lef $(VIEWS_DIR)/$(TOP).lef --lef-compare $(LEF_REFERENCE)
	@$(if $(filter compact,$(OUTLINE)),python3 scripts/views_check.py --lef $(VIEWS_DIR)/$(TOP).lef \
	  --lef-compare $(PIN_REFERENCE) --ports-only)

.PHONY: lef-reference
lef-reference: $(VIEWS_DIR)/$(TOP).lef
	@test "$(OUTLINE)" = compact || { echo "lef-reference: the base keeps release 2.0's reference"; exit 1; }
	@python3 scripts/views_check.py --lef $< --lef-reference $(LEF_REFERENCE) --release 4.0

# The view script on small hand-made constraints in tests/views: the reset bound
# that the source takes from clk_period must equal the value given for it, and a
# wrong or missing value must stop the script with its reason and no view
SDC_VIEW = flow/sdc_view.py
VIEWS_TEST_DIR = $(BUILD)/views_test
views_test_run = $(PIN) python3 $(SDC_VIEW) --source tests/views/source.sdc --arrivals tests/views/arrivals.txt \
  --title "SDC view test" --written $(1) $(2) --output $(VIEWS_TEST_DIR)/$(3).sdc > $(VIEWS_TEST_DIR)/$(3).log 2>&1
define views_test_refused
echo "sdc view test: $(4), must fail"; \
if $(call views_test_run,$(1),$(2),$(3)); then \
  echo "sdc view test: FAIL, $(4) passed"; status=1; \
elif ! grep -q '^sdc view: FAIL' $(VIEWS_TEST_DIR)/$(3).log || ! grep -qF "$(5)" $(VIEWS_TEST_DIR)/$(3).log || [ -e $(VIEWS_TEST_DIR)/$(3).sdc ]; then \
  echo "sdc view test: FAIL, expected \"$(5)\" and no view"; status=1; \
fi; \
sed 's/^/  /' $(VIEWS_TEST_DIR)/$(3).log
endef

.PHONY: views-unit-test
views-unit-test:
	@rm -rf $(VIEWS_TEST_DIR)
	@mkdir -p $(VIEWS_TEST_DIR)
	@status=0; \
	echo "sdc view test: bound 813.800 with clk_period=813.8, must pass"; \
	$(call views_test_run,tests/views/written.sdc,--value clk_period=813.8,right) \
	  && grep -q '^set_max_delay .* 813.800$$' $(VIEWS_TEST_DIR)/right.sdc \
	  || { echo "sdc view test: FAIL, the right bound was refused or lost"; status=1; }; \
	sed 's/^/  /' $(VIEWS_TEST_DIR)/right.log; \
	sed 's/\]\] 813\.800$$/]] 904.000/' tests/views/written.sdc > $(VIEWS_TEST_DIR)/wrong_bound.sdc; \
	grep -q '\]\] 904\.000$$' $(VIEWS_TEST_DIR)/wrong_bound.sdc || { echo "sdc view test: FAIL, no wrong bound planted"; status=1; }; \
	$(call views_test_refused,$(VIEWS_TEST_DIR)/wrong_bound.sdc,--value clk_period=813.8,wrong,bound 904.000 with clk_period=813.8,value 904.0 differs from the source's 813.8 on line 32); \
	$(call views_test_refused,tests/views/written.sdc,,missing,bound 813.800 with no value given,no value given for \$$clk_period); \
	if [ $$status -eq 0 ]; then echo "sdc view test: PASS"; else echo "sdc view test: FAIL"; exit 1; fi
