# The ECO round again on a routed database, as a stage of its own, with the
# detailed router's settings of the route stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set ::eco_later_round 1
source $::env(POST_DETAIL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
