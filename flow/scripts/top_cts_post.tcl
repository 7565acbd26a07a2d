# BYPASS INPUT BACK
lassign $::top_bypass_clock bypass_pin bypass_net
$bypass_pin connect $bypass_net

source [file join [file dirname [info script]] top_slice_trunk.tcl]

# PORT BUDGETS AGAINST THE TREE
# The port delays count from the registers' mean clock arrival, which exists
# only now. SDC_FILE is unset in this stage, so the path comes in under a
# variable of its own.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

# CLOCK TREE REPORT
set clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
sta::redirect_file_begin $clock_report
foreach clock_name {clk_eng clk_ref} {
  foreach corner {slow fast} {
    puts "$clock_name mean insertion delay at $corner: [format %.1f [mean_clock_arrival $clock_name $corner]] ps"
  }
}
report_clock_skew -setup
report_clock_latency
sta::redirect_file_end
puts [exec cat $clock_report]

# TIMING REPAIR
# The scan ports' func budget and the engine clock outputs cannot be met by
# sizing or buffering (a slice chain's last flop drives its scan_out port from
# up to 600 um away, and the clock outputs are the tree itself). Left in, they
# held the repair's worst slack at -700 ps for 80 passes while 1,581
# endpoints waited. The flow's own constraints drop them from here on; sign-off
# times them from the project's constraints, and they stay open there.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports {scan_out* eng_clk_west eng_clk_notch}]
source [file join [file dirname [info script]] top_repair_bound.tcl]

# The platform bars every *xp* cell, among them the HB delay cells, which hold
# repair needs here: with BUFx2 alone it fell short.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
