PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = lingcod_cxe
export DESIGN_NICKNAME = lingcod_cxe

# SYNTHESIS
# The slices are hardened once and read here as an abstract; the PLL is a macro.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/cxe_pkg.sv \
  $(filter-out %/cxe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = cxe_slice
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/lingcod_cxe.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=
# Yosys recodes the configuration decoder's state machine, and sign-off's rtl
# check on the routed top of commit 38bd8e0 then found 3,735 of 34,315
# registers' next states unmatched or different behind it. Without the FSM
# pass the state keeps its RTL encoding and names, and with the arbiters' turn
# counters listed as retimed in the sign-off configuration the check passed on a
# trial floorplan of that RTL.
export SYNTH_ARGS = -nofsm

# MACROS
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/cxe_slice/abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/cxe_slice.lef $(PROJECT_ROOT)/views/cxe_pll.lef
# The SRAM wrappers in rtl/common are parsed with the rest, so their macros must be known.
RAM_NAMES = fakeram_256x128 fakeram7_256x34 fakeram7_64x256
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/views/cxe_pll_ss.lib $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cxe_slice_slow.lib $(PROJECT_ROOT)/views/cxe_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cxe_slice_fast.lib $(PROJECT_ROOT)/views/cxe_pll_ff.lib

# FLOORPLAN
# Die and notch are derived in flow/README.rst. The die stays rectangular;
# the notch is a region with no rows and full blockages (top_floorplan.tcl).
export DIE_AREA = 0 0 796.8 511.92
export CORE_AREA = 0.54 0.54 796.26 511.38
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/top_pins.tcl

include $(PROJECT_ROOT)/flow/lingcod_cxe/place.mk

# ROUTING
# M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(PROJECT_ROOT)/flow/lingcod_cxe/backend.mk
