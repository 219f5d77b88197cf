# Procedures of the ECO round that route, time and finish it, shared by the
# round (eco.tcl) and by the sessions that finish its routing
# (eco_route_session.tcl).

set ::eco_dir [file dirname [info script]]

# Extraction runs on a copy in another session, because extract_parasitics
# drops the router's patch wires from the database it runs on (partition run
# 6 lost them all and failed minimum area 16,000 times).
proc eco_parasitics { name } {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_dir/extract_spef.tcl >@ stdout 2>@ stderr
  file delete $odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the register nearest the clock's mean
  # arrival, which the SDC picks when it is read. Read again on the
  # extracted wires, it picks as sign-off does, which reads it after them
  # (top run 21's routed database: the SIMD inputs' worst setup read
  # -29.6 ps from the register picked on the earlier wires and -25.8 ps from
  # the one picked on the extracted ones). The wires are read once more
  # after it, since the SDC's port loads are timed wrongly until they are.
  if { ![env_var_exists_and_non_empty ECO_SDC_FILE] } {
    utl::error FLW 987 "ECO_SDC_FILE names no constraints for the ECO round."
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_input_setup_margin
}

# Inputs that the next level reaches later than their budget says get a
# later latest arrival in the round (ECO_INPUT_SETUP_PORTS, at
# ECO_INPUT_SETUP_DELAY ps from the same reference register as the
# constraints), so that the round repairs their paths past the budget. The
# constraints that sign-off reads keep the budget. Top run 21f read the
# partitions' simd_op_ready 14 ps later on their views than the partition's
# own budget allows for: the top's budget counts from the mean of the top's
# own registers, 117 ps after a partition's clock pin, and the view's setup
# value lies about 14 ps above the flat one.
proc eco_input_setup_margin { } {
  if { ![env_var_exists_and_non_empty ECO_INPUT_SETUP_PORTS] } {
    return
  }
  if { ![env_var_exists_and_non_empty ECO_INPUT_SETUP_DELAY] } {
    utl::error FLW 988 "ECO_INPUT_SETUP_PORTS is set without ECO_INPUT_SETUP_DELAY."
  }
  set ports [get_ports $::env(ECO_INPUT_SETUP_PORTS)]
  if { [llength $ports] == 0 } {
    utl::error FLW 989 "ECO_INPUT_SETUP_PORTS names no port."
  }
  set reference [at_mean_arrival clk_core]
  set_input_delay {*}$reference -max $::env(ECO_INPUT_SETUP_DELAY) $ports
  puts "eco: [llength $ports] inputs at $::env(ECO_INPUT_SETUP_DELAY) ps latest, from [get_full_name [lindex $reference 3]]"
}

proc eco_slacks { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $label [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
  return [list $setup $hold]
}

# One detailed routing of the round in this session. Returns {} when the
# router ran to its end, or the pins that it stopped on at DRT-1231 (a pin
# without access point); any other stop fails the stage.
proc eco_route_attempt { arguments } {
  set log $::env(RESULTS_DIR)/5_2_eco_route.log
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$arguments]
  if { ![catch { tee -file $log $command } err] } {
    return {}
  }
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
    [exec cat $log]] { set pin }
  if { $err ne "DRT-1231" || [llength $pins] == 0 } {
    utl::error FLW 984 "ECO routing stopped with $err."
  }
  return $pins
}

proc eco_route_violations { } {
  set drc [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  return $violations
}

# The router can stop at DRT-1231 on a pin that the round did not touch,
# whose access point a new neighbour took (partition run 8's second trial: a
# flop's scan enable pin; top run 27: u_icache.g_return[2].data_q[250]'s). The
# movable standard cells that abut such a pin's instance in its row
# (ECO_PIN_CLEARANCE um, 0.3) are placed again with ECO_PIN_PADDING sites
# (4, fewer where that finds no room) on each side, every other cell held,
# and the nets of the moved cells and of the instance lose their wires. An
# instance stopped on again in the same round (5_2_eco_stops.txt) is placed
# again itself as well. Returns the names of the moved cells.
proc eco_clear_stopped_pins { pins } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(([env_var_exists_and_non_empty ECO_PIN_CLEARANCE] ? $::env(ECO_PIN_CLEARANCE) : 0.3) * $dbu) }]
  set sites [expr { [env_var_exists_and_non_empty ECO_PIN_PADDING] ? $::env(ECO_PIN_PADDING) : 4 }]
  set stopped {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 985 "ECO routing: no instance for the pin $pin that DRT-1231 names."
    }
    dict set stopped [$inst getName] $inst
  }
  set moving {}
  set stops $::env(RESULTS_DIR)/5_2_eco_stops.txt
  set earlier {}
  if { [file exists $stops] } {
    set file [open $stops]
    set earlier [split [string trim [read $file]] \n]
    close $file
  }
  set file [open $stops a]
  dict for {name inst} $stopped {
    puts $file $name
    if { $name in $earlier && [$inst getPlacementStatus] eq "PLACED" } {
      dict set moving $name $inst
    }
  }
  close $file
  dict for {name inst} $stopped {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if { [dict exists $stopped [$other getName]] || [dict exists $moving [$other getName]]
           || [$other getPlacementStatus] ni {PLACED} || ![[$other getMaster] isCore] } {
        continue
      }
      set near [$other getBBox]
      if { [$near yMin] == [$box yMin] && [$near xMax] >= [$box xMin] - $reach
           && [$near xMin] <= [$box xMax] + $reach } {
        dict set moving [$other getName] $other
      }
    }
  }
  set nets {}
  foreach inst [concat [dict values $stopped] [dict values $moving]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  if { [dict size $moving] } {
    set held {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] in {PLACED FIRM} && ![dict exists $moving [$inst getName]] } {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
    # fewer sites where the padding finds no room
    set cells [lmap name [dict keys $moving] { sta::find_instance $name }]
    set placed 0
    for { set padding $sites } { $padding >= 1 && !$placed } { set padding [expr { $padding / 2 }] } {
      set_placement_padding -instances $cells -left $padding -right $padding
      set placed [expr { ![catch { detailed_placement }] }]
      if { !$placed } {
        puts "eco: no room for [dict size $moving] cells with $padding sites of padding (the DPL-0036 above)"
      }
    }
    foreach {inst status} $held {
      $inst setPlacementStatus $status
    }
    if { !$placed } {
      utl::error FLW 979 "ECO routing: no room to place [join [dict keys $moving]] apart from [join [dict keys $stopped]]."
    }
    check_placement -verbose
  }
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: DRT-1231 on [join $pins]: [dict size $moving] cells placed again\
    ([join [dict keys $moving]]), [dict size $nets] nets lose their wires"
  return [dict keys $moving]
}

# Timing on the extracted wires after the round, which the ECO rounds read
proc eco_finish_round { } {
  eco_parasitics 5_2_eco_after
  eco_slacks "after"
  puts "eco after: [sta::max_slew_violation_count] slew violations"
}

# The round's routing goes on in new sessions, each of which loads the
# database that the last one wrote (eco_route_session.tcl): a second
# detailed_route in one session starts from the router's own state of the
# first, and kept its violations. Partition run 9's retry after DRT-1231
# stayed at 528 violations through pass 64 and top run 27's ended at 110.
# On a small block (the flow's gcd), 9 violations left by a first routing
# stayed at 9 through the 64 passes of a second routing in the same session;
# a new session on the database that the first wrote ended at 0 after its
# fourth pass. The tree's non-default rules come off first, as with
# ECO_CLEAR_NDR: a new session reads the wires that their nets already have
# at the rules' double spacing at cell pins, and partition run 13r's round
# run again kept 269 such violations through 64 passes. At most
# ECO_ROUTE_SESSIONS sessions (4) run; the one that routes clean finishes
# the round and writes 5_2_route.odb, and the stage then ends.
proc eco_route_in_new_sessions { arguments } {
  set sessions [expr { [env_var_exists_and_non_empty ECO_ROUTE_SESSIONS] ? $::env(ECO_ROUTE_SESSIONS) : 4 }]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rules taken off $cleared nets before the new sessions"
  set db 5_2_eco_routing.odb
  write_db $::env(RESULTS_DIR)/$db
  for { set session 1 } { $session <= $sessions } { incr session } {
    puts "eco: routing session $session of $sessions from $db"
    set failed [catch {
      exec env ECO_ROUTE_DB=$db ECO_ROUTE_ARGUMENTS=$arguments \
        openroad -exit -no_init -threads $::env(NUM_CORES) $::eco_dir/eco_route_session.tcl >@ stdout 2>@ stderr
    } result options]
    if { !$failed } {
      file delete $::env(RESULTS_DIR)/$db
      puts "eco: routing session $session finished the round"
      exit
    }
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr { $code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1 }]
    if { $status ni {3 4} } {
      utl::error FLW 986 "ECO routing session $session failed: $result"
    }
  }
  utl::error FLW 976 "ECO routing left violations or DRT-1231 stops after $sessions sessions."
}
