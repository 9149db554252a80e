# Focsani-SDC build

BUILD = build
FLOW_DIR = $(BUILD)/flow
THREADS = 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

include flow/config.mk
export PLATFORM_DIR SLOW_LIBS
# Python with KLayout's module, for the GDS merge: the machine's PYTHON_EXE
# where it names one, else python3 on the path
PYTHON_EXE ?= python3
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST))
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/config.mk

# Stage results
SYNTH_NETLIST = $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN_DB = $(FLOW_DIR)/floorplan/floorplan.odb
PDN_DB = $(FLOW_DIR)/pdn/pdn.odb
SCAN_DB = $(FLOW_DIR)/scan/scan.odb
GLOBAL_DB = $(FLOW_DIR)/place/global.odb
PLACED_DB = $(FLOW_DIR)/spare/placed.odb
PLACED_DEF = $(FLOW_DIR)/spare/placed.def
PLACED_NETLIST = $(FLOW_DIR)/spare/placed.v
TIMING = $(FLOW_DIR)/place/func.txt $(FLOW_DIR)/place/shift.txt
CTS_DB = $(FLOW_DIR)/cts/cts.odb
GROUTE_DB = $(FLOW_DIR)/groute/groute.odb
DECAP_DB = $(FLOW_DIR)/decap/decap.odb
ROUTE_DB = $(FLOW_DIR)/route/route.odb
ROUTE_DEF = $(FLOW_DIR)/route/route.def
ROUTE_NETLIST = $(FLOW_DIR)/route/route.v
FINAL_DB = $(FLOW_DIR)/final/final.odb
FINAL_DEF = $(FLOW_DIR)/final/final.def
FINAL_NETLIST = $(FLOW_DIR)/final/final.v
FINAL_GDS = $(FLOW_DIR)/final/final.gds

# The hand-off views and the project's checks come from the metal-only ECO's
# layout (release 2.1) on release 2.0's final layout (eco/eco.mk)
HANDOFF_DB = $(ECO_DB)
HANDOFF_DEF = $(ECO_DEF)
HANDOFF_NETLIST = $(ECO_NETLIST)
HANDOFF_GDS = $(ECO_GDS)

# Hand-off views: SPEF at each corner, Liberty and SDC for each mode and
# corner (Liberty of func without the mode's name), the stem of a pattern rule
# naming the mode and corner (func_SS)
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
view_liberty = $(VIEWS_DIR)/$(TOP)_$(if $(filter shift,$(1)),shift_)$(2).lib
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_liberty,$(mode),$(corner))))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CHECK = $(VIEWS_DIR)/check
view_libs = $(if $(filter FF,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

.PHONY: all ci bench-check synth floorplan pdn scan place spare cts groute decap route final gds lef liberty sdc spef netlist views layout-picture signoff timing flow early check-floorplan images clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# Rewrite a stage's input hash only when it changes, so that make reruns a stage
# on the content of its inputs and settings, not on their dates
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

include tools/tools.mk
include eco/eco.mk
include tools/eco.mk
-include tests/tests.mk

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(GLOBAL_DB)
spare: $(PLACED_DB)
timing: $(TIMING)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
decap: $(DECAP_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Hand-off views and their read-back (scripts/views.mk)
lef: $(VIEWS_DIR)/$(TOP).lef
liberty: $(VIEW_LIBERTY)
sdc: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
spef: $(VIEW_SPEFS)
netlist: $(VIEWS_DIR)/$(TOP).v
views: $(HANDOFF_GDS) lef liberty sdc spef netlist
.PHONY: views-check
$(VIEWS_DIR)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "view: netlist"

# Parasitics of each corner in OpenROAD, whose extraction sign-off runs: the
# router's own extraction read the worst setup path at SS 11 ps slower
$(VIEWS_DIR)/$(TOP)_%.spef: $(HANDOFF_DEF) flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "view: SPEF at $*"
	@VIEW=spef CORNER=$* LIBS="$(call view_libs,$*)" INPUT=$(HANDOFF_DEF) OUTPUT=$@ \
	  $(PIN) openroad -exit -no_splash -threads $(THREADS) flow/views.tcl > $(VIEWS_WORK)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/spef_$*.log; exit 1; }

# GDS: the final DEF with the cells' layouts
$(FLOW_DIR)/final/gds.sha: $(FINAL_DEF) flow/gds.py FORCE
	$(call input_hash,gds)
$(FINAL_GDS): $(FLOW_DIR)/final/gds.sha
	@echo "gds"
	@TOP=$(TOP) DEF=$(FINAL_DEF) OUTPUT=$@ $(PIN) $(PYTHON_EXE) flow/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log
flow: timing images

# Sign-off before routing: constraints and taps of the placed design
early: $(PLACED_DEF)
	@echo "early sign-off"
	@signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# Floorplan and scan targets on the placed design, or on the layout that
# FLOORPLAN_DEF names (make signoff gives the final layout)
FLOORPLAN_DEF ?= $(PLACED_DEF)
check-floorplan: $(FLOORPLAN_DEF)
	@echo "floorplan check of $(FLOORPLAN_DEF)"
	@DEF=$(FLOORPLAN_DEF) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(dir $(FLOORPLAN_DEF))check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|floorplan check)' $(dir $(FLOORPLAN_DEF))check.log; exit $$status

# Pictures of the placed and routed design: cells by unit, SRAMs, pins and
# the spare groups
PICTURE = QT_QPA_PLATFORM=offscreen $(PIN) klayout -z -nc -rx -r flow/image.py
images: $(FLOW_DIR)/spare/placed.png
$(FLOW_DIR)/spare/image.sha: $(PLACED_DEF) flow/image.py FORCE
	$(call input_hash,klayout)
$(FLOW_DIR)/spare/placed.png: $(FLOW_DIR)/spare/image.sha
	@DEF=$(PLACED_DEF) IMAGE=$@ $(PICTURE) > $(@D)/image.log 2>&1 || { tail -5 $(@D)/image.log; exit 1; }

# The README's picture is the hand-off layout's, the ECO's, with its changed
# nets and used spares marked
layout-picture: doc/layout.png
$(ECO_DIR)/final/image.sha: $(HANDOFF_DEF) $(ECO_LAYERS) flow/image.py FORCE
	$(call input_hash,klayout)
doc/layout.png: $(ECO_DIR)/final/image.sha
	@echo "picture: doc/layout.png"
	@DEF=$(HANDOFF_DEF) CHANGED=$(ECO_LAYERS) IMAGE=$@ $(PICTURE) > $(ECO_DIR)/final/image.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/final/image.log; exit 1; }

# Sign-off of release 2.0's final layout, the base, with every check of the
# sign-off command; then the metal-only ECO on it, signed off with its own
# configuration, the project's checks and the floorplan check on the ECO's
# layout, and the hand-off views built from it and read back against that run,
# its LEF against the base's. Run it in a fresh clone, so that every stage is
# built from the sources; SIGNOFF_ARGS=--record writes new figures to
# runs/signoff.csv after a change that moves them.
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP).full
SIGNOFF_ARGS ?=
-include scripts/checks.mk
-include scripts/views.mk
signoff: gds
	@echo "sign-off of the base: every check, in $(SIGNOFF_OUT)"
	@status=0; \
	$(PIN) signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_DEF) || status=1; \
	$(MAKE) views-check VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) lef-compare || status=1; \
	exit $$status

# The bench, then the flow through placement with its checks
bench-check:
	@echo "bench"
	@signoff run signoff/$(TOP).toml --only lock,design,bench

ci: tools-check unit function-check enable-check eco-function timing equivalence early check-floorplan eco-test eco-check

clean-flow:
	rm -rf $(FLOW_DIR)
