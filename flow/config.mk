# Flow configuration

TOP = focsani
LANES ?= 2

# Outline: the specification's (base) or the compact derivative's (compact),
# each built in a folder of its own from one set of scripts
OUTLINE ?= base
export OUTLINE

# Core clock period of the layout, in ps: the base is built at the 1.2288 GHz
# grade, whose layout also serves the 1.10592 GHz part, and the compact
# derivative at 1.10592 GHz alone. Synthesis serves both outlines, at the
# base's period.
ifeq ($(OUTLINE),compact)
CLK_PERIOD = 904
else
CLK_PERIOD = 813.8
endif
SYNTH_CLK_PERIOD = 813.8
export CLK_PERIOD

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
            SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz

# Slow libraries: LVT first, which gives the flops and clock buffers, then RVT
# and SLVT, and the SRAM last
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS)))) \
            $(LIB_DIR)/fakeram_256x128.lib

# Fast libraries, for hold from the clock tree on
FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_FF_,$(subst %,$(vt),$(LIB_KINDS))))) \
            $(LIB_DIR)/fakeram_256x128.lib

# Pins of release 2.0's abstract, which the floorplan places again and the
# hand-off abstract is compared with
PIN_REFERENCE = scripts/lef_release_2_0.txt

# Sources and constraints
RTL_LIST = rtl/$(TOP).f
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
