# Focsani-SDC build

BUILD = build
THREADS = 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

include flow/config.mk
export PLATFORM_DIR SLOW_LIBS

# Folders: the base builds in build/flow, the compact derivative in
# build/compact/flow; synthesis serves both from build/flow/synth
OUTLINE_DIR = $(if $(filter compact,$(OUTLINE)),$(BUILD)/compact,$(BUILD))
FLOW_DIR = $(OUTLINE_DIR)/flow
SYNTH_DIR = $(BUILD)/flow/synth
# Python with KLayout's module, for the GDS merge: the machine's PYTHON_EXE
# where it names one, else python3 on the path
PYTHON_EXE ?= python3
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST))
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/config.mk

# Stage results
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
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

# The hand-off views and the project's checks come from the final layout
HANDOFF_DB = $(FINAL_DB)
HANDOFF_DEF = $(FINAL_DEF)
HANDOFF_NETLIST = $(FINAL_NETLIST)
HANDOFF_GDS = $(FINAL_GDS)

# Grades: the 1.2288 GHz grade, whose period the layout is built at, and the
# 1.10592 GHz part, each signed off on the base's final layout with its own
# configuration; the grade's design file is the project's with its clocks. The
# compact derivative has the 1.10592 GHz grade alone, as a level of its own.
GRADES = $(if $(filter compact,$(OUTLINE)),$(TOP)_compact,$(TOP)_10x $(TOP))
GRADE_DESIGN = $(BUILD)/designs/$(TOP)_10x.json
grade_period = $(if $(filter %_10x,$(1)),813.8,904)
grade_period_ns = $(if $(filter %_10x,$(1)),0.8138,0.904)
$(GRADE_DESIGN): design.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["clocks"][0].update(period_ns=0.8138, target_ns=0.8138); \
	  design["clocks"][1].update(period_ns=1.6276, target_ns=1.6276); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@
	@echo "design of the grade: $@"
.PHONY: grade-design
grade-design: $(GRADE_DESIGN)

# Hand-off views: SPEF at each corner, Liberty for each mode and corner
# (Liberty of func without the mode's name), and SDC for each mode and corner,
# of func for each grade (focsani_10x_func_SS, focsani_func_SS) and of shift
# once, since its 5 ns clock serves both grades (focsani_shift_SS). A pattern
# rule's stem is the view's name after the top's (10x_func_SS, shift_SS), and
# names its grade, mode and corner.
VIEWS_DIR = $(OUTLINE_DIR)/views
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
view_liberty = $(VIEWS_DIR)/$(TOP)_$(if $(filter shift,$(1)),shift_)$(2).lib
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_liberty,$(mode),$(corner))))
VIEW_SDCS = $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(grade)_func_$(corner).sdc)) \
            $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).sdc)
VIEW_STEMS = $(patsubst $(VIEWS_DIR)/$(TOP)_%.sdc,%,$(VIEW_SDCS))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CHECK = $(VIEWS_DIR)/check
view_libs = $(if $(filter FF,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
view_corner = $(lastword $(subst _, ,$*))
view_mode = $(word $(words $(subst _, ,$*)),x $(subst _, ,$*))
view_grade = $(subst $(space),_,$(strip $(TOP) $(filter-out $(view_mode) $(view_corner),$(subst _, ,$*))))

.PHONY: all ci bench-check synth floorplan pdn scan place spare cts groute decap route final gds lef liberty sdc spef netlist views layout-picture signoff timing flow early check-floorplan images clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# Rewrite a stage's input hash only when it changes, so that make reruns a stage
# on the content of its inputs and settings, not on their dates
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1) CLK_PERIOD=$(CLK_PERIOD)'; } | sha256sum > $@.new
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
sdc: $(VIEW_SDCS)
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
early: $(PLACED_DEF) $(GRADE_DESIGN)
	@status=0; for grade in $(GRADES); do \
	  echo "early sign-off of $$grade"; \
	  signoff run signoff/$$grade.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/$$grade.early || status=1; \
	done; exit $$status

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

# The README's picture: the base's and the compact derivative's final layouts
# side by side at one scale, with the spare groups marked
COMPACT_FINAL_DEF = $(BUILD)/compact/flow/final/final.def
layout-picture: doc/layout.png
$(FLOW_DIR)/final/image.sha: $(FINAL_DEF) $(COMPACT_FINAL_DEF) flow/image.py FORCE
	@test "$(OUTLINE)" = base || { echo "doc/layout.png: give OUTLINE=base"; exit 1; }
	$(call input_hash,klayout)
doc/layout.png: $(FLOW_DIR)/final/image.sha
	@echo "picture: doc/layout.png"
	@DEF="$(FINAL_DEF) $(COMPACT_FINAL_DEF)" LABELS="Base;Compact" IMAGE=$@ $(PICTURE) > $(FLOW_DIR)/final/image.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/final/image.log; exit 1; }

# Congestion map of the global route: the stage's database routed again with
# the guides written out, in a folder of its own beside the stage's results
CONGESTION_DIR = $(FLOW_DIR)/groute/congestion
.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/groute/congestion.png
$(CONGESTION_DIR)/inputs.sha: $(GROUTE_DB) flow/congestion.tcl flow/congestion.py $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call input_hash,$(PNR_VERSION) klayout)
$(FLOW_DIR)/groute/congestion.png: $(CONGESTION_DIR)/inputs.sha
	@echo "congestion map: $@"
	@INPUT=$(GROUTE_DB) SDC=$(SDC_FUNC) OUTPUT_GUIDES=$(CONGESTION_DIR)/route.guide OUTPUT=$(CONGESTION_DIR)/grid.txt \
	  $(PNR_RUN) flow/congestion.tcl > $(CONGESTION_DIR)/route.log 2>&1 || { tail -20 $(CONGESTION_DIR)/route.log; exit 1; }
	@GUIDES=$(CONGESTION_DIR)/route.guide GRID=$(CONGESTION_DIR)/grid.txt IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PIN) klayout -z -nc -rx -r flow/congestion.py > $(CONGESTION_DIR)/image.log 2>&1 \
	  || { tail -5 $(CONGESTION_DIR)/image.log; exit 1; }
	@grep -h " demand \| gcells above\|worst gcell" $(CONGESTION_DIR)/image.log

# The committed map is the compact derivative's
doc/congestion_compact.png: $(FLOW_DIR)/groute/congestion.png
	@test "$(OUTLINE)" = compact || { echo "doc/congestion_compact.png: give OUTLINE=compact"; exit 1; }
	@cp $< $@
	@echo "picture: $@"

# Sign-off of both outlines: the base's final layout at both grades and the
# compact derivative's at 1.10592 GHz, each with every check of the sign-off
# command, beside the project's checks of each layout; then the base's
# floorplan check, views read back against both grades' runs with the
# clock-edge check, LEF against release 2.0's and metal-only route test on a
# copy of the final layout, and last the derivative's floorplan check, views
# read-back and LEF comparisons.
# Run it in a fresh clone, so that every stage is built from the sources;
# SIGNOFF_ARGS=--record writes new figures to runs/signoff.csv after a change
# that moves them.
SIGNOFF_ARGS ?=
-include scripts/checks.mk
-include scripts/views.mk
# The configurations read their design files and layout under build/, so a
# sign-off from another build folder would judge stale files: stop before
# anything is built
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(abspath build))
$(error signoff: BUILD is $(BUILD), and the configurations read build/)
endif
endif
signoff: gds $(GRADE_DESIGN)
	@status=0; \
	echo "compact derivative: layout in $(BUILD)/compact/flow"; \
	$(MAKE) --no-print-directory OUTLINE=compact gds || status=1; \
	mkdir -p $(BUILD)/checks; \
	echo "checks at $(call grade_period_ns,$(TOP)_10x) ns on cores $(CHECK_CPUS), beside sign-off: $(BUILD)/checks/$(TOP)_10x.log"; \
	$(MAKE) checks CHECK_DIR=$(BUILD)/checks/$(TOP)_10x CHECK_CLK_PERIOD=$(call grade_period,$(TOP)_10x) \
	  > $(BUILD)/checks/$(TOP)_10x.log 2>&1 & checks=$$!; \
	echo "checks of the compact derivative at $(call grade_period_ns,$(TOP)) ns on cores $(CHECK_CPUS), beside sign-off: $(BUILD)/checks/$(TOP)_compact.log"; \
	$(MAKE) OUTLINE=compact checks CHECK_DIR=$(BUILD)/checks/$(TOP)_compact \
	  > $(BUILD)/checks/$(TOP)_compact.log 2>&1 & compact_checks=$$!; \
	for level in $(GRADES) $(TOP)_compact; do \
	  echo "sign-off of $$level: every check, in $(BUILD)/signoff/$$level.full"; \
	  $(PIN) signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level.full $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	done; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks/$(TOP)_10x.log; \
	wait $$compact_checks || status=1; \
	cat $(BUILD)/checks/$(TOP)_compact.log; \
	$(MAKE) grade-checks CHECK_DIR=$(BUILD)/checks/$(TOP) CHECK_BUILD_DIR=$(BUILD)/checks/$(TOP)_10x \
	  CHECK_CLK_PERIOD=$(call grade_period,$(TOP)) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) lef-compare || status=1; \
	$(MAKE) eco-route-test || status=1; \
	$(MAKE) OUTLINE=compact compact-handoff-check || status=1; \
	exit $$status

# The base's final layout against release 3.1's, by the digest of its DEF.
# It holds up to commit 7711c56 (release 4.0); release 4.1's RTL changes the
# layout, so make signoff no longer runs it.
BASE_REFERENCE = scripts/release_3_1.sha256
.PHONY: base-compare compact-signoff compact-handoff-check compact-ci
base-compare: $(FINAL_DEF)
	@echo "base layout: $(FINAL_DEF) against release 3.1's"
	@echo "$$(grep -v '^#' $(BASE_REFERENCE) | cut -d' ' -f1)  $(FINAL_DEF)" | sha256sum --check \
	  || { echo "base layout: FAIL, the final DEF differs from release 3.1's"; exit 1; }

# Sign-off of the compact derivative's final layout at 1.10592 GHz, with the
# project's checks beside it on their own cores, then its hand-off checks:
# the floorplan check on the final layout, its views read back against its
# sign-off, and its LEF against its references
compact-signoff: gds
	@test "$(OUTLINE)" = compact || { echo "compact-signoff: give OUTLINE=compact"; exit 1; }
	@status=0; \
	echo "checks of the compact derivative at $(call grade_period_ns,$(TOP)) ns on cores $(CHECK_CPUS), beside sign-off: $(BUILD)/checks/$(TOP)_compact.log"; \
	mkdir -p $(BUILD)/checks; \
	$(MAKE) checks CHECK_DIR=$(BUILD)/checks/$(TOP)_compact > $(BUILD)/checks/$(TOP)_compact.log 2>&1 & checks=$$!; \
	echo "sign-off of $(TOP)_compact: every check, in $(BUILD)/signoff/$(TOP)_compact.full"; \
	$(PIN) signoff run signoff/$(TOP)_compact.toml --out $(BUILD)/signoff/$(TOP)_compact.full $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks/$(TOP)_compact.log; \
	$(MAKE) compact-handoff-check || status=1; \
	exit $$status

compact-handoff-check:
	@test "$(OUTLINE)" = compact || { echo "compact-handoff-check: give OUTLINE=compact"; exit 1; }
	@status=0; \
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) lef-compare || status=1; \
	exit $$status

# The compact derivative through placement, with its constraints, early
# sign-off and floorplan check
compact-ci:
	@$(MAKE) --no-print-directory OUTLINE=compact timing early check-floorplan

# The bench, then the flow through placement with its checks
bench-check:
	@echo "bench"
	@signoff run signoff/$(TOP).toml --only lock,design,bench

ci: tools-check unit reset-reach views-unit-test function-check grade-function-check enable-check timing equivalence early check-floorplan eco-test compact-ci

clean-flow:
	rm -rf $(FLOW_DIR)
