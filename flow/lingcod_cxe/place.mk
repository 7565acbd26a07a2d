# PLACEMENT
export PLACE_DENSITY = 0.55

# On the default grid of 1024 x 1024 bins (0.78 x 0.46 um) the placer diverged
# every time the overflow reached 0.21, unnoticed, and then scattered the cells
# over the slices and the notch. On 512 x 512 bins the divergence is seen and
# the placer goes back to its best snapshot.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 512
export GPL_TIMING_DRIVEN = 1
# Routability mode is off as in the slice, where it stalled the placer;
# congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_stitch.tcl
# Scan flops are grouped by clock net inside tiles of 50 um (scan_stitch.tcl).
export SCAN_GROUP_TILE_UM = 50
# Flops in each slice chain by its scan_in bit (9,344 over seven chains, from
# the slice's stitch log), which size the segment of top flops ahead of each
# slice scan_in pin. The top's scan shift check fails when the slice's stitch
# log no longer matches them.
export SCAN_BLOCK_CHAIN_FLOPS = 1335 1335 1335 1335 1335 1335 1334
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
