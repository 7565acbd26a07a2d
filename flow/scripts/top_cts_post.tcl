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

# ENGINE CLOCK OUTPUTS
# The neighbours clock their side of the port budgets from the engine clock
# outputs, so each output's driver is padded at its input until the output
# leaves with the registers' mean clock arrival at SS, which the budgets count
# from. Unpadded, both left 80 to 100 ps before the mean at this stage and 90
# to 130 ps before it on the routed top.
set clock_output_block [ord::get_db_block]
for { set round 1 } { $round <= 3 } { incr round } {
  set register_mean [mean_clock_arrival clk_eng slow]
  set padded 0
  foreach port {eng_clk_west eng_clk_notch} {
    set driver [[[$clock_output_block findBTerm $port] getNet] getFirstOutput]
    set arrival [trunk_arrival $driver]
    set count [expr { int(round(($register_mean - $arrival) / $pad_delay)) }]
    puts [format "Round %d %s leaves at %.1f ps, registers' mean %.1f ps: %d pads" \
      $round $port $arrival $register_mean [expr { max($count, 0) }]]
    if { $count > 0 } {
      trunk_pad [[$driver getInst] findITerm A] $count
      incr padded $count
    }
  }
  if { $padded == 0 } {
    break
  }
  trunk_legalize
}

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
# The scan ports' func setup budget and the engine clock outputs cannot be met
# by sizing or buffering (a slice chain's last flop drives its scan_out port
# from up to 600 um away, and the clock outputs are the tree itself). Left in,
# they held the repair's worst slack at -700 ps for 80 passes while 1,581
# endpoints waited. The flow's own constraints drop them from here on; sign-off
# times them from the project's constraints, and they stay open there. The
# scan ports keep their hold checks, so that hold repair pads each chain's
# first flop behind its scan_in port.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -to [get_ports {eng_clk_west eng_clk_notch}]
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
