# ROUTED ECO: FIGURES
# One line of the timer's figures, to the log and to the ECO's report
# (::eco_log), sourced by flow/scripts/top_eco.tcl and top_eco_route.tcl.
proc eco_figures { when } {
  # The timer's own unit is the second.
  set line "$when: setup WNS [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps,"
  append line " hold WNS [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps,"
  append line " setup endpoints [sta::endpoint_violation_count max],"
  append line " hold endpoints [sta::endpoint_violation_count min],"
  append line " slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
  utl::info FLW 960 $line
  puts $::eco_log $line
}
