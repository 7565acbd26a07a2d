# SCAN ENABLE AND TEST MODE
# The constraints hold scan_en and test_mode by case analysis in func, so the
# resizer leaves both nets alone, and scan_en would reach every top scan flop
# straight from its port. They are buffered here with the case analysis lifted,
# as in the slice.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design_helper
set_case_analysis 0 $test_ports

detailed_placement
check_placement -verbose

# TIMING REPAIR
source [file join [file dirname [info script]] top_repair_bound.tcl]
