# PLACEMENT
# With routability mode at a density of 0.62 the placer stopped at a weighted
# congestion of 1.23 after 22 rounds (14 minutes). Cells are spread wider
# instead, and congestion is judged at global route.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/release_pin_strips.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
