# CLOCK TREE
# The tree is built from LVT BUFx12 on an M5 wire estimate, and the SRAM clock
# pins are hung on its leaves afterwards (slice_cts_pre.tcl, slice_cts_post.tcl).
# With RVT buffers the insertion delay was 565 ps at the slow corner, against
# 362 ps in LVT, and the spread between gated branches doubled.
# Timing repair after the tree runs in the post hook, once the port budgets are
# set again against the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/slice_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_CONSTRAINTS := $(SDC_FILE)

# TIMING REPAIR
# Sign-off drives the clk port from a BUFx4, which the flow leaves out so that
# the timing views don't count it into every arc (see the SDC). On the routed
# slice of commit 629be6b that made sign-off's setup 8.5 ps worse than the
# flow's (-15.9 against -7.4 ps), and routing took another 10 ps from the
# global-route slack (+2.6 ps). Setup is therefore repaired to 25 ps after the
# tree and at global route.
export SETUP_SLACK_MARGIN = 25
# Hold is repaired to 20 ps over the SDC's 8 ps uncertainty. With 15 ps the
# routed slice kept +1.0 ps at SS in sign-off, and the top times the slice's
# hold a few picoseconds worse than the slice alone. This overrides the 10 ps
# of place.mk, which only the setup repair at the floorplan reads.
export HOLD_SLACK_MARGIN = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/slice_grt_pre.tcl

# FINAL REPORT
# Each corner reads the extracted parasitics on its own.
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/slice_final_report.tcl
