# BOUNDED TIMING REPAIR
# With the top's 200 ps of register skew the repair after the tree took one
# endpoint a pass over 1,477 endpoints, about 20 passes a minute, and stalled
# on a single far path from pass 30 on. Each top repair stops after
# TOP_REPAIR_ITERATIONS passes, and what is left is read from the reports.
if { [info commands orfs_repair_timing_helper] eq "" } {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper { args } {
    orfs_repair_timing_helper -max_iterations $::env(TOP_REPAIR_ITERATIONS) {*}$args
  }
}
