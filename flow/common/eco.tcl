# ECO round on the routed database, run after detailed routing: timing from
# the extracted wires at both corners, repair of what still fails, and the
# changed nets routed again. Fill comes after this stage.

set ::eco_dir [file dirname [info script]]

source $::eco_dir/eco_route.tcl

# {instance {master x y}} for every instance
proc eco_snapshot { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $found
}

# {net {instance/pin ...}} for every signal net, since pin swaps and removed
# buffers change a net's pins without moving or resizing a cell (top run 11
# left eleven nets with an unrouted pin)
proc eco_net_snapshot { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# the routed database as it stands, to start again from if the round fails
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

set_propagated_clock [all_clocks]
eco_parasitics 5_2_eco_before
lassign [eco_slacks "before"] setup hold
set slews [sta::max_slew_violation_count]
puts "eco before: $slews slew violations"
if { $setup >= 0 && $hold >= 0 && $slews == 0 } {
  puts "eco: nothing to repair"
  return
}

set before [eco_snapshot]
set nets_before [eco_net_snapshot]

# The global router follows every edit from here on, so that the nets that
# repair creates get guides (partition run 8: with the incremental route
# started after the edits they had none and stayed unrouted). The stage's own
# layer ranges and adjustments are read again, since the database does not
# keep them.
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Repair keeps the extracted wires of unchanged nets and estimates the nets
# it changes from their placement. Without a source it timed every net by
# wire load models (partition run 9: it saw -59.0 ps where the extracted
# wires gave -103.7, and stopped at +4.3 ps after ten resizes). The global
# routes as source stopped repair_design (RSZ-0074), because the routed
# database keeps no global route of the nets it had not touched.
est::set_parasitics_src placement

# insert_buffer legalizes through the detailed placer, which crashes on a
# grid that no placement in this session has built (partition run 9), so
# one runs first with every cell locked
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

# SRAM inputs that miss setup take their clock later where the outputs allow,
# and so do gated groups and single registers, whose input hold is repaired
# below
source [file dirname [info script]]/padding.tcl

# cells that the round places keep their padding from the listed cells
# (partition run 11's round left 11 listed cells unpadded)
pad_listed_cells
source [file dirname [info script]]/clock_balance.tcl
# A stage ahead of a partition's clock pin (a BUFx6f) took 14.8 ps at FF in
# top run 21, not the 25 ps that hold had been charged, which had left three
# partitions' SIMD inputs 13.5 to 24.4 ps short with 11.3 to 23.1 ps of
# input hold; hold is repaired after the skew, so it keeps no margin here.
# Macros listed in ECO_HOLD_REPAIRED_MACROS (masters) take their stage
# whatever their input hold, since the hold repair below mends it with delay
# cells at their data pins, as it does for registers: top run 21f's data SRAM
# g_way[1].g_chunk[3] missed setup at ce_in by 18.3 ps with 598 ps of room at
# its outputs, and kept its clock for 9.2 ps of hold at wd_in.
set hold_repaired [expr { [env_var_exists_and_non_empty ECO_HOLD_REPAIRED_MACROS] ? $::env(ECO_HOLD_REPAIRED_MACROS) : {} }]
skew_macro_clocks slow BUFx2_ASAP7_75t_L 25 10 3 15 0 $hold_repaired
skew_gated_groups slow BUFx2_ASAP7_75t_L 25 10 2
# A BUFx2 in SLVT takes about 18 ps at SS into one clock pin, in LVT 21 ps
# (OpenSTA on the SS libraries, 1 fF, 10 ps input slew); the short stage is
# counted at 20 ps.
skew_failing_registers slow BUFx2_ASAP7_75t_L 25 10 10 2 100 0 BUFx2_ASAP7_75t_SL 20

# registers far from their leaf clock buffer, or on a branch of the tree,
# whose clock pins see too much slew, move to a nearer leaf of their group
# (ECO_CLOCK_LEAF_REACH, um; a leaf takes at most 16 registers, the tree
# builder's leaves 8 to 13)
if { [env_var_exists_and_non_empty ECO_CLOCK_LEAF_REACH] } {
  source $::eco_dir/clock_regroup.tcl
  puts "eco: [regroup_far_clock_registers $::env(ECO_CLOCK_LEAF_REACH) 16] registers moved to a nearer leaf clock net"
}

# slew on the long scan enable nets grew past the limit once routed
# (partition run 6: 46 SE pins at 0.383 ns against 0.32). The nets that the
# round buffers are estimated from placement and may take a margin
# (ECO_SLEW_MARGIN, %) for their routing.
if { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
} else {
  repair_design
}

# The round repairs to small margins on extracted wires. At the placement
# stages' margins (59 ps setup, 8 ps hold), top run 14's round resized 84
# cells, added 545 hold buffers and changed 1,382 nets. A round run again
# may take wider ones (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN), because sign-off
# read 4.6 ps less hold than the round on partition run 11.
set ::env(SETUP_SLACK_MARGIN) [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 10 }]
set ::env(HOLD_SLACK_MARGIN) [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5 }]

# Inputs that hold from before the block's mean get their delay at their own
# data pins here too: the flow's hold repair buffers where such an input fans
# out, ahead of its long paths, and left simd_op_ready at -9.2 ps into the op
# queue (partition run 12).
# A level may list such inputs for the round alone (ECO_PORT_HOLD_INPUTS,
# ECO_PORT_HOLD_SETUP_FLOOR), in place of the flow's.
set port_hold_inputs [expr { [env_var_exists_and_non_empty ECO_PORT_HOLD_INPUTS] ? $::env(ECO_PORT_HOLD_INPUTS)
                             : ([env_var_exists_and_non_empty PORT_HOLD_INPUTS] ? $::env(PORT_HOLD_INPUTS) : {}) }]
# With ECO_PORT_HOLD_SPLIT, the port-hold step and timing repair never share
# a session: the route stage's round runs the step and no timing repair, and
# the later rounds (eco_stage.tcl) repair timing with no port-hold step. On
# the top's trial 27t, repair_timing stopped on a vertex whose level OpenSTA
# had not updated after the step had taken buffers out again (STA-2300 on
# port_hold_36/A, level 23 against 22), and top run 25 crashed at the same
# place in OpenSTA's search; a session that starts from the written
# database builds its timing graph anew.
set port_hold_split [env_var_exists_and_non_empty ECO_PORT_HOLD_SPLIT]
set later_round [info exists ::eco_later_round]
if { $port_hold_split && $later_round && [llength $port_hold_inputs] } {
  puts "eco: no port-hold step in a later round"
  set port_hold_inputs {}
}
if { [llength $port_hold_inputs] } {
  source $::eco_dir/scan_hold.tcl
  source $::eco_dir/port_hold.tcl
  set floor [expr { [env_var_exists_and_non_empty ECO_PORT_HOLD_SETUP_FLOOR] ? $::env(ECO_PORT_HOLD_SETUP_FLOOR)
                    : ([env_var_exists_and_non_empty PORT_HOLD_SETUP_FLOOR] ? $::env(PORT_HOLD_SETUP_FLOOR) : 90) }]
  if { [env_var_exists_and_non_empty ECO_PORT_HOLD_SETUP_KEEP] } {
    set cells [expr { [env_var_exists_and_non_empty ECO_PORT_HOLD_CELLS] ? $::env(ECO_PORT_HOLD_CELLS) : {BUFx2_ASAP7_75t_L} }]
    repair_port_hold_kept [get_ports $port_hold_inputs] $cells $::env(HOLD_SLACK_MARGIN) $floor \
      $::env(ECO_PORT_HOLD_SETUP_KEEP) 20
  } else {
    repair_port_hold [get_ports $port_hold_inputs] BUFx2_ASAP7_75t_L $::env(HOLD_SLACK_MARGIN) $floor 20 0
  }
}

# With a kept setup slack, the port hold buffers of this round and the
# earlier ones, with their drivers, are held through the timing repair, whose
# setup repair to its margin would make them fast again.
# A round without the port-hold step (ECO_PORT_HOLD_INPUTS given empty) holds
# the earlier rounds' port hold buffers too.
set port_hold_held {}
if { [env_var_exists_and_non_empty ECO_PORT_HOLD_SETUP_KEEP] } {
  source $::eco_dir/port_hold.tcl
  set port_hold_held [port_hold_chain_cells]
  if { [llength $port_hold_held] } {
    set_dont_touch $port_hold_held
  }
  puts "port hold: [llength $port_hold_held] cells held through the timing repair"
}

# A round for hold alone (ECO_HOLD_ONLY): on partition run 11's second
# round, setup repair crashed in its unbuffer move (stitchTrees) on the core
# reset's path to simd_op_avail, which it could not mend in the first round.
if { $port_hold_split && !$later_round } {
  puts "eco: timing repair left to the later rounds"
} elseif { [env_var_exists_and_non_empty ECO_HOLD_ONLY] } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
} elseif { [env_var_exists_and_non_empty ECO_SKIP_BUFFER_MOVES] } {
  # A round on a database that a round has changed before: rebuffering
  # builds its tree from the global routes of a routed net, and stopped at
  # RSZ-0074 on a net that the first round had changed (partition run 13's
  # second round: u_op_queue/_2563_, routes to 1 of 3 pins); buffer removal
  # then crashed in stitchTrees, as in partition run 11's second round.
  repair_timing_helper -skip_buffering -skip_buffer_removal
} else {
  repair_timing_helper
}
if { [llength $port_hold_held] } {
  unset_dont_touch $port_hold_held
}

# Only new and resized cells move. Legalizing around them moved enough
# neighbours to send 5,654 nets back to the router (partition run 6).
# The tree builder leaves its buffers FIRM, so they are held as well
# (partition run 6 again: 798 cells free to move, 1,592 nets rerouted).
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { [dict exists $before $name] && $status in {PLACED FIRM}
       && [dict get $before $name] eq [concat [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst $status
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# nets of every new, resized or moved instance lose their wires and are
# routed again from new guides
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [concat [[$inst getMaster] getName] [$inst getLocation]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name pins} [eco_net_snapshot] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set changed $name [$block findNet $name]
  }
}

dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
source $::eco_dir/trunk_guides.tcl
lift_trunk_guides $::env(TRUNK_CLOCKS) {*}$::env(TRUNK_LAYERS) $::env(TRUNK_PARTITIONS)
puts "eco: [dict size $changed] nets routed again"

# a round that touches more than this is no ECO: the stage stops, and the
# cause is found before the next full run
set limit [expr { [env_var_exists_and_non_empty ECO_MAX_NETS] ? $::env(ECO_MAX_NETS) : 600 }]
if { [dict size $changed] > $limit } {
  utl::error FLW 975 "ECO changed [dict size $changed] nets, over its limit of $limit."
}

# In a session of its own, the router held the wires that the tree's
# non-default-rule nets already had to that rule's double spacing at cell
# pins: partition run 13's round run again (run 13r) stopped at 376
# violations, 269 of them on those nets, mostly against the rails at their
# buffers' pins, unchanged through 64 iterations. With ECO_CLEAR_NDR the
# round drops the rules before routing; sign-off holds every net to the
# LEF's spacing.
if { [env_var_exists_and_non_empty ECO_CLEAR_NDR] } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rules taken off $cleared nets before routing"
}

# The stage's own router settings (the hook runs inside a procedure). A stop
# at DRT-1231 or violations left send the routing on to new sessions
# (eco_route.tcl), the last of which finishes the round; the stage then ends
# there.
file delete $::env(RESULTS_DIR)/5_2_eco_stops.txt
set pins [eco_route_attempt $::arguments]
if { [llength $pins] } {
  # the wires of a stopped routing are not kept
  dict for {name net} $changed {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_clear_stopped_pins $pins
  eco_route_in_new_sessions $::arguments
}
set violations [eco_route_violations]
puts "eco: $violations routing violations"
if { $violations > 0 } {
  eco_route_in_new_sessions $::arguments
}

eco_finish_round
