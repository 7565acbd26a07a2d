# ROUTED ECO: PARASITICS
# Extracts the routed top before its ECO and writes the parasitics that the
# ECO reads (5_4_eco_in.spef). It runs in a session of its own and writes no
# database: extraction rewrites every net's wire in the database (it orders
# each net's segments from its driver), and the detailed router, run on wires
# so rewritten, counted over three million violations in its first pass
# (runs/27_top_routed_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
utl::info FLW 965 "ECO parasitics written to $::env(RESULTS_DIR)/5_4_eco_in.spef"
