# A session that goes on with an ECO round's routing (eco_route.tcl,
# eco_route_in_new_sessions): it loads the database that the round or the
# last such session wrote (ECO_ROUTE_DB, in RESULTS_DIR) and routes it with
# the round's arguments (ECO_ROUTE_ARGUMENTS), the router starting from the
# wires that are there. Exit 0: routed clean, the round finished and
# 5_2_route.odb written. Exit 3: stopped at DRT-1231, the abutting cells
# placed again; exit 4: violations left. Both write ECO_ROUTE_DB again for
# the next session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/eco_route.tcl

set pins [eco_route_attempt $::env(ECO_ROUTE_ARGUMENTS)]
if { [llength $pins] } {
  # the detailed placer needs a grid that a placement in this session built
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  eco_clear_stopped_pins $pins
  write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
  exit 3
}
set violations [eco_route_violations]
puts "eco: $violations routing violations"
if { $violations > 0 } {
  write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
  exit 4
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 978 "The ECO round's routing left unrouted nets."
}
eco_finish_round
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
