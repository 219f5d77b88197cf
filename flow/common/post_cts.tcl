source [file dirname [info script]]/padding.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/scan_hold.tcl
source [file dirname [info script]]/port_hold.tcl

# After the tree: delay ahead of early groups, judged with the tree's own
# wires, then the SDC again so that port budgets count from the built tree,
# useful skew at SRAMs, delay on the scan inputs, and the usual timing repair.
proc finish_clock_tree { sdc } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if { [balance_clock_groups slow BUFx2_ASAP7_75t_L 20 10] > 0 } {
    pad_listed_cells
    detailed_placement
    estimate_parasitics -placement
    # groups whose latency changed once the chains were placed are
    # balanced again to the same target (CLOCK_BALANCE_ROUNDS)
    set rounds [expr { [env_var_exists_and_non_empty CLOCK_BALANCE_ROUNDS] ? $::env(CLOCK_BALANCE_ROUNDS) : 1 }]
    for { set round 1 } { $round < $rounds } { incr round } {
      if { [balance_clock_groups slow BUFx2_ASAP7_75t_L 20 10 $::clock_balance_target] == 0 } {
        break
      }
      pad_listed_cells
      detailed_placement
      estimate_parasitics -placement
    }
    report_clock_groups [clock_group_latency slow] "after balancing, slow"
    report_clock_groups [clock_group_latency fast] "after balancing, fast"
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  if { [skew_macro_clocks slow BUFx2_ASAP7_75t_L 25 10] > 0 } {
    pad_listed_cells
    detailed_placement
    estimate_parasitics -placement
  }

  if { [repair_scan_hold BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN)] > 0 } {
    pad_listed_cells
    detailed_placement
    estimate_parasitics -placement
  }

  # inputs that hold from before the mean, where the level lists them
  if { [env_var_exists_and_non_empty PORT_HOLD_INPUTS] } {
    set ports [get_ports $::env(PORT_HOLD_INPUTS)]
    set floor 90
    if { [env_var_exists_and_non_empty PORT_HOLD_SETUP_FLOOR] } {
      set floor $::env(PORT_HOLD_SETUP_FLOOR)
    }
    # partition run 12 still had 46 pins to delay after ten passes
    if { [repair_port_hold $ports BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN) $floor 20] > 0 } {
      pad_listed_cells
      detailed_placement
      estimate_parasitics -placement
    }
  }

  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
