# CLOCK TREE
# The trunk runs from the PLL output through the bypass and test multiplexers
# and the clock-good gate. The slices are macro sinks whose views carry their
# internal insertion delay, so the tree builder brings their clock pins in
# early by that much and the top's own registers line up with the slices'
# flops. Timing repair after the tree runs in the post hook, once the port
# budgets are set again against the built tree.
# The trunk crosses the die inside the 600 ps insertion target that the slice's
# own 360 ps share, so it is built from LVT BUFx12 as the slice's tree is (565
# against 362 ps of slice insertion in RVT and LVT).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CONSTRAINTS := $(SDC_FILE)
# The top's register branches are padded up to this share of the registers'
# arrivals (top_clock_level.tcl); the latest few stay above it. At 0.9 the
# latest registers, among them the host-in port registers, arrived 57 ps
# after the mean that the port budgets count from, and their inputs missed
# hold by up to 100 ps.
export TOP_LEVEL_PERCENTILE = 0.99

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 15
export TOP_REPAIR_ITERATIONS = 150

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_grt_pre.tcl

# DETAILED ROUTE
# The flow's default writes the router's violation report every fifth pass,
# so where the top's violations sit after its first passes was never read.
# This writes the report after every pass (next to 5_route_drc.rpt), with the
# flow's default end iteration; the top's route is judged from these reports.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_final_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_final_report.tcl
