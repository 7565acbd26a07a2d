foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
