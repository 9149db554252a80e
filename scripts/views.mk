# Read-back of the hand-off views

# The sign-off run of the same layout, whose slack the netlist and SPEF views
# must give again
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
VIEWS_JOBS ?= 4
STA_RUN = $(PIN) sta -no_splash -threads 1 -exit scripts/views_timing.tcl

VIEWS_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS_CHECK)/sdc_$(mode)_$(corner)_source.txt $(VIEWS_CHECK)/sdc_$(mode)_$(corner)_view.txt \
  $(VIEWS_CHECK)/signoff_$(mode)_$(corner).txt)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/flat_$(mode)_$(corner).txt \
  $(VIEWS_CHECK)/top_$(mode)_$(corner).txt)) \
  $(VIEWS_CHECK)/route.def

.PHONY: views-timing

# Flat timing of the netlist and SPEF views with an SDC view, as the Liberty
# view's reference. The timer is sta, other than the one that wrote the views,
# except in shift: sta passes no clock edge through a clock gate whose test
# enable is held at 1, so it leaves the gated registers untimed there, and both
# sides of the shift check run in the timer that wrote the views.
liberty_run = $(if $(filter shift,$(view_mode)),$(CHECK_RUN),$(STA_RUN))
$(VIEWS_CHECK)/flat_%.txt: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEWS_DIR)/$(TOP)_%.sdc scripts/views_timing.tcl
	@mkdir -p $(@D)
	@echo "views check: netlist and SPEF, $(subst _, at ,$*)"
	@LIBS="$(call view_libs,$(view_corner))" NETLIST=$(VIEWS_DIR)/$(TOP).v TOP=$(TOP) \
	  SPEF=$(VIEWS_DIR)/$(TOP)_$(view_corner).spef SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc OUTPUT=$@ \
	  $(liberty_run) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# The block as one cell of a mode's Liberty view in a wrapper with the same
# ports, timed with that mode's SDC view; the view's units (ps, fF) hold, since
# it is read first
$(VIEWS_CHECK)/wrapper.v: $(VIEWS_DIR)/$(TOP).v scripts/views_check.py
	@mkdir -p $(@D)
	@python3 scripts/views_check.py --netlist $< --wrapper $@
$(VIEWS_CHECK)/top_%.txt: $(VIEW_LIBERTY) $(VIEWS_CHECK)/wrapper.v $(VIEWS_DIR)/$(TOP)_%.sdc scripts/views_timing.tcl
	@echo "views check: Liberty of $(subst _, at ,$*) as a cell"
	@LIBS="$(call view_liberty,$(view_mode),$(view_corner)) $(LIB_DIR)/fakeram_256x128.lib" NETLIST=$(VIEWS_CHECK)/wrapper.v \
	  TOP=$(TOP)_top SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc OUTPUT=$@ \
	  $(liberty_run) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

views-timing: $(VIEWS_CHECKS)

# Every comparison, after the timing sessions, four at a time
views-check: views
	@test -f $(VIEWS_SIGNOFF) || { echo "views check: FAIL, no sign-off report $(VIEWS_SIGNOFF)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-timing
	@python3 scripts/views_check.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --views $(VIEWS_DIR) \
	  --route $(VIEWS_CHECK)/route.def --route-drc $(VIEWS_CHECK)/route.drc \
	  --check $(VIEWS_CHECK) --signoff $(VIEWS_SIGNOFF) --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)"

# The abstract against the base's: size and pins equal, obstructions listed
.PHONY: lef-compare
lef-compare: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/base/$(TOP).lef
	@python3 scripts/views_check.py --lef $(VIEWS_DIR)/$(TOP).lef --base-lef $(VIEWS_DIR)/base/$(TOP).lef
