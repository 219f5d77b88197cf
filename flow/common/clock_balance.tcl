# Clock gates and free registers get leaf trees of different depth. Each
# gated group whose mean latency at the slow corner lies below the latest
# group's gets a chain of buffers ahead of its clock gate.

proc clock_group_root { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "" }]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return $inst
    }
    # a branch of the top's trunk for the strip under the partitions
    if { [regexp {^clk_core_south[0-9]+$} [$inst getName]] } {
      return $inst
    }
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
  }
}

# Latency inside a hardened block, by master, added to its clock pin's own
set ::clock_insertion {}

proc sink_insertion { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [dict exists $::clock_insertion [$master getName]] } {
    return [dict get $::clock_insertion [$master getName]]
  }
  return 0.0
}

# {pin iterm latency} for each capture clock pin of a timing check on the
# clock, once a pin, with a block's own insertion added
proc capture_clock_pins { scene clock } {
  set found {}
  set seen {}
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e30 -scenes $scene]
  foreach path_end $ends {
    if { ![$path_end is_check] } {
      continue
    }
    set clock_path [$path_end target_clk_path]
    if { $clock_path eq "NULL" || [get_property [$path_end target_clk] name] ne $clock } {
      continue
    }
    set iterm [sta::sta_to_db_pin [$clock_path pin]]
    if { $iterm eq "" || $iterm eq "NULL" || [dict exists $seen $iterm] } {
      continue
    }
    dict set seen $iterm 1
    lappend found [$clock_path pin] $iterm \
      [expr { [$path_end target_clk_delay] * 1e12 + [sink_insertion $iterm] }]
  }
  return $found
}

# {root {count sum min max}} over the clock's sinks, clock gates left out
proc clock_group_latency { scene { clock clk_core } } {
  set groups {}
  foreach {pin iterm latency} [capture_clock_pins $scene $clock] {
    set master [[$iterm getInst] getMaster]
    if { [is_clock_gate [$master getName]] } {
      continue
    }
    set root [clock_group_root $iterm]
    set key [expr { [string match port:* $root] || $root eq "" ? $root : [$root getName] }]
    if { [dict exists $::clock_insertion [$master getName]] } {
      set key "$key (blocks)"
    } elseif { [$master isBlock] } {
      set key "$key (macros)"
    }
    if { [dict exists $groups $key] } {
      lassign [dict get $groups $key] count sum low high
      dict set groups $key [list [incr count] [expr { $sum + $latency }] \
        [expr { min($low, $latency) }] [expr { max($high, $latency) }]]
    } else {
      dict set groups $key [list 1 $latency $latency $latency]
    }
  }
  return $groups
}

proc report_clock_groups { groups label } {
  set low 1e9
  set high -1e9
  dict for {key value} $groups {
    lassign $value count sum min max
    puts [format "clock group %-48s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" \
      $key $count $min [expr { $sum / $count }] $max]
    set low [expr { min($low, $min) }]
    set high [expr { max($high, $max) }]
  }
  puts [format "clock sinks %s: min %.1f max %.1f skew %.1f ps" $label $low $high [expr { $high - $low }]]
}

# The input pin that a delay chain for the group goes ahead of: the clock
# gate's clock pin, the macro's own clock pin, or the first buffer of the
# tree builder's register tree.
proc clock_group_handle { key } {
  set block [ord::get_db_block]
  if { [regexp {^(.*) \((macros|blocks)\)$} $key -> root] } {
    return ""
  }
  if { [regexp {^port:(.*)$} $key -> clock] } {
    # the buffer that drives the tree builder's register net, below the top's
    # own trunk where there is one
    foreach name [list ${clock}_regs ${clock}_top_regs] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          return [get_pins "[[$iterm getInst] getName]/A"]
        }
      }
    }
    return ""
  }
  set gate [$block findInst $key]
  if { $gate ne "NULL" && [regexp {^clk_core_south[0-9]+$} $key] } {
    return [get_pins "$key/A"]
  }
  if { $gate eq "NULL" || ![is_clock_gate [[$gate getMaster] getName]] } {
    return ""
  }
  return [get_pins "[$gate getName]/CLK"]
}

proc insert_clock_delay { pin stages buffer_cell { final_cell "" } } {
  global clock_delay_count
  if { ![info exists clock_delay_count] } {
    set clock_delay_count 0
  }
  # At the pin itself, since a macro's origin can lie far from its clock pin.
  # The stages stand 2 um apart, because clock nets keep to the upper layers
  # and a chain stacked in one place overflowed global routing (top run 11).
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set core [[ord::get_db_block] getCoreArea]
  set step [expr { $x + 2.0 * $stages > [ord::dbu_to_microns [$core xMax]] ? -2.0 : 2.0 }]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set cell [expr { $stage == $stages - 1 && $final_cell ne "" ? $final_cell : $buffer_cell }]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { $x + $step * ($stages - 1 - $stage) }] $y] \
      -buffer_name clock_delay_$clock_delay_count
    incr clock_delay_count
  }
}

# An SRAM's clock pin loads about 25 fF, which a BUFx2 at the end of a delay
# chain drove with 160 ps of slew at global routing (top run 14), so the last
# stage at a macro pin is stronger.
set ::macro_clock_driver BUFx6f_ASAP7_75t_L

# Each group or macro clock pin whose latency at the slow corner lies more
# than the tolerance below the target gets a chain of delay buffers. The
# target is the latest mean of the hardened blocks where the level has any
# (top run 19 took a return group's 484.1 ps, which read 413.3 ps once the
# others had their chains, against the partitions' 449.2 ps), else the
# latest group mean, unless one is given. It is kept in
# ::clock_balance_target for a later round.
proc balance_clock_groups { scene buffer_cell stage_ps tolerance_ps { target "" } } {
  set groups [clock_group_latency $scene]
  report_clock_groups $groups "before balancing"

  if { $target eq "" } {
    set target -1e9
    set blocks -1e9
    dict for {key value} $groups {
      lassign $value count sum
      set target [expr { max($target, $sum / $count) }]
      if { [string match "* (blocks)" $key] } {
        set blocks [expr { max($blocks, $sum / $count) }]
      }
    }
    if { $blocks > -1e9 } {
      set target $blocks
    }
  }
  set ::clock_balance_target $target

  set inserted 0
  dict for {key value} $groups {
    lassign $value count sum
    set handle [clock_group_handle $key]
    if { $handle eq "" } {
      continue
    }
    set stages [expr { int(round(($target - $sum / $count) / $stage_ps)) }]
    if { $target - $sum / $count >= $tolerance_ps && $stages > 0 } {
      insert_clock_delay $handle $stages $buffer_cell
      incr inserted $stages
    }
  }

  # Macro clock pins one by one, since each sits at its own place in the
  # tree. A macro's clock pin loads its delay chain more than a register, so
  # the chain grows in rounds, measured again after each, and by one stage
  # at a time once the gap is under two. Three rounds of whole chains left
  # the cache's data SRAMs 57 ps under the target (top run 14), and they set
  # the flat skew.
  for { set round 0 } { $round < 6 } { incr round } {
    set added 0
    foreach {pin latency} [macro_clock_latency $scene] {
      set stages [expr { max(1, int(floor(($target - $latency) / (2.0 * $stage_ps)))) }]
      if { $target - $latency >= max($tolerance_ps, $stage_ps) } {
        insert_clock_delay $pin $stages $buffer_cell $::macro_clock_driver
        incr added $stages
      }
    }
    incr inserted $added
    if { $added == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "clock balancing: target %.1f ps, %d delay buffers" $target $inserted]
  return $inserted
}

# {pin latency} for every clock pin of a macro that is a timing check's capture clock
proc macro_clock_latency { scene { clock clk_core } } {
  set found {}
  foreach {pin iterm latency} [capture_clock_pins $scene $clock] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend found $pin $latency
    }
  }
  return $found
}

# A block's insertion from its timing view: the midpoint of the rising
# min_clock_tree_path and max_clock_tree_path on its clock pin, in ps.
proc view_insertion { liberty pin } {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set found {}
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 945 "$liberty has no pin $pin."
  }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if { $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> value] } {
      utl::error FLW 946 "$liberty gives no $kind for $pin."
    }
    lappend found $value
  }
  return [expr { ([lindex $found 0] + [lindex $found 1]) / 2.0 }]
}

# {instance latency} of every capture clock pin's instance (the latest pin of
# an instance with several), and the latest of them. Useful skew moves no
# sink past that latest arrival, so that it never adds to the level's
# insertion or skew (the plan, Clock latency and skew): a delayed sink ends
# at most where the latest one already is.
proc clock_arrivals { scene } {
  set arrivals {}
  set latest -1e9
  foreach {pin iterm latency} [capture_clock_pins $scene clk_core] {
    set name [[$iterm getInst] getName]
    if { ![dict exists $arrivals $name] || [dict get $arrivals $name] < $latency } {
      dict set arrivals $name $latency
    }
    set latest [expr { max($latest, $latency) }]
  }
  return [list $arrivals $latest]
}

# ps that an instance's clock may move later under the latest arrival
proc clock_room { arrivals latest names } {
  set room 1e9
  foreach name $names {
    if { [dict exists $arrivals $name] } {
      set room [expr { min($room, $latest - [dict get $arrivals $name]) }]
    }
  }
  return $room
}

proc worst_path_slack { path_ends } {
  if { ![llength $path_ends] } {
    return ""
  }
  return [expr { [[lindex $path_ends 0] slack] * 1e12 }]
}

# Useful skew at SRAMs: a macro whose inputs miss setup while its outputs
# and its input hold have room gets its clock pins delayed by whole buffer
# stages, keeping the margin on every side. Hardened blocks with an
# insertion are left alone. A stage costs hold its delay at the fast corner
# where that is given (hold_stage_ps), and hold may keep its own margin
# (hold_margin_ps), for a round whose hold repair follows. Macros whose
# master is in hold_repaired are not held back by their input hold, which
# that repair mends at their data pins.
proc skew_macro_clocks { scene buffer_cell stage_ps margin_ps { max_stages 3 } { hold_stage_ps "" } { hold_margin_ps "" } { hold_repaired {} } } {
  if { $hold_stage_ps eq "" } {
    set hold_stage_ps $stage_ps
  }
  if { $hold_margin_ps eq "" } {
    set hold_margin_ps $margin_ps
  }
  set inserted 0
  lassign [clock_arrivals $scene] arrivals latest
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [dict exists $::clock_insertion [$master getName]] } {
      continue
    }
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    # a search frees the path ends of the one before, so each slack is read at once
    set in_slack [worst_path_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -scenes $scene]]
    set out_slack [worst_path_slack [find_timing_paths -from $cell -path_delay max -group_path_count 1 -scenes $scene]]
    set hold_slack 1e9
    foreach corner $::env(CORNERS) {
      set slack [worst_path_slack [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -scenes $corner]]
      if { $slack ne "" } {
        set hold_slack [expr { min($hold_slack, $slack) }]
      }
    }
    if { $in_slack eq "" || $out_slack eq "" } {
      continue
    }
    if { $in_slack >= $margin_ps } {
      continue
    }
    # a later clock takes a stage's delay at the slow corner from the
    # outputs, and its delay at the fast corner from hold at the inputs
    set stages [expr { int(ceil(($margin_ps - $in_slack) / $stage_ps)) }]
    set hold_room [expr { [$master getName] in $hold_repaired ? 1e9 : $hold_slack - $hold_margin_ps }]
    while { $stages > 0 && ($stages * $stage_ps > $out_slack - $margin_ps
                            || $stages * $hold_stage_ps > $hold_room) } {
      incr stages -1
    }
    # the SRAMs stay within the registers' spread, which the skew budget covers
    set stages [expr { min($stages, $max_stages) }]
    while { $stages > 0 && $stages * $stage_ps > [clock_room $arrivals $latest [list [$inst getName]]] } {
      incr stages -1
    }
    if { $stages < 1 } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      insert_clock_delay $pin $stages $buffer_cell $::macro_clock_driver
      incr inserted $stages
    }
    puts [format "useful skew: %s inputs %.1f ps, outputs %.1f ps, input hold %.1f ps, %d stages on each clock pin" \
      [$inst getName] $in_slack $out_slack $hold_slack $stages]
  }
  return $inserted
}

# registers whose clock comes from a clock gate's output through buffers
proc gated_group_registers { gate } {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match INV* $master] } {
        foreach term [$inst getITerms] {
          if { [$term isOutputSignal] } {
            lappend nets [$term getNet]
          }
        }
      } elseif { ![is_clock_gate $master] && ![[$inst getMaster] isBlock] } {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# Useful skew at clock gates: a gated group whose registers' inputs or the
# gate's enable miss setup, while the group's outputs have room, gets whole
# buffer stages ahead of the gate's clock pin. Unlike an SRAM's, a register's
# input hold is mended by a delay cell on the short path, so hold is reported
# here and left to the hold repair that follows. With report_only set, the
# groups are listed and nothing is changed.
proc skew_gated_groups { scene buffer_cell stage_ps margin_ps { max_stages 3 } { report_only 0 } } {
  set inserted 0
  lassign [clock_arrivals $scene] arrivals latest
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_clock_gate [[$inst getMaster] getName]] } {
      continue
    }
    set registers [gated_group_registers $inst]
    if { ![llength $registers] } {
      continue
    }
    # one name at a time, because a list of escaped names matches nothing
    set cells [lmap name $registers { sta::find_instance $name }]
    set inputs [concat [get_pins -of_objects $cells -filter "direction == input"] [get_pins [$inst getName]/ENA]]
    set in_slack [worst_path_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -scenes $scene]]
    if { $in_slack eq "" || $in_slack >= $margin_ps } {
      continue
    }
    set out_slack [worst_path_slack [find_timing_paths -from $cells -path_delay max -group_path_count 1 -scenes $scene]]
    set hold_slack 1e9
    foreach corner $::env(CORNERS) {
      set slack [worst_path_slack [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -scenes $corner]]
      if { $slack ne "" } {
        set hold_slack [expr { min($hold_slack, $slack) }]
      }
    }
    if { $out_slack eq "" } {
      set out_slack 1e9
    }
    set room [expr { $out_slack - $margin_ps }]
    set stages [expr { int(ceil(($margin_ps - $in_slack) / $stage_ps)) }]
    set clock_room [clock_room $arrivals $latest $registers]
    while { $stages > 0 && ($stages * $stage_ps > $room || $stages * $stage_ps > $clock_room) } {
      incr stages -1
    }
    set stages [expr { min($stages, $max_stages) }]
    puts [format "useful skew: %s, %d registers, inputs %.1f ps, outputs %.1f ps, input hold %.1f ps, %d stages" \
      [$inst getName] [llength $registers] $in_slack $out_slack $hold_slack $stages]
    if { $stages < 1 || $report_only } {
      continue
    }
    insert_clock_delay [get_pins [$inst getName]/CLK] $stages $buffer_cell
    incr inserted $stages
  }
  return $inserted
}

# The same for single registers: each register whose input misses setup by
# more than the floor while its outputs have room gets its own delay stages
# between its clock pin and the leaf net. A register on a port path ends at
# most 40 ps after the mean arrival, since sign-off holds those within
# 58.8 ps of it. Where not even one stage fits, a register may take one
# short stage (short_cell, short_stage_ps) that does: partition run 14's
# round left u_align/g_wave[8].current 0.5 ps short at sign-off with 21.4 ps
# of room against a 25 ps stage.
proc skew_failing_registers { scene buffer_cell stage_ps margin_ps floor_ps { max_stages 2 } { limit 100 } { report_only 0 }
                              { short_cell "" } { short_stage_ps 0 } } {
  set inserted 0
  set seen {}
  set arrivals {}
  set sum 0.0
  foreach {pin iterm latency} [capture_clock_pins $scene clk_core] {
    dict set arrivals [[$iterm getInst] getName] $latency
    set sum [expr { $sum + $latency }]
  }
  set mean [expr { $sum / max(1, [dict size $arrivals]) }]
  set latest [tcl::mathfunc::max -1e9 {*}[dict values $arrivals]]
  # a search frees the path ends of the one before, so they are read at once
  set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max [expr { -$floor_ps }] -scenes $scene]
  set candidates {}
  foreach path_end $ends {
    set pin [$path_end pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if { [$master isBlock] || [is_clock_gate [$master getName]] || [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    lappend candidates $inst [expr { [$path_end slack] * 1e12 }]
  }
  foreach {inst in_slack} $candidates {
    set cell [sta::find_instance [$inst getName]]
    set clock_pin [get_pins [$inst getName]/CLK]
    set data_pins [get_pins -of_objects $cell -filter "direction == input"]
    set allowed 1e9
    if { [llength [find_timing_paths -from $clock_pin -to [all_outputs] -path_delay max -group_path_count 1 -scenes $scene]]
         || [llength [find_timing_paths -from [all_inputs] -to $data_pins -path_delay max -group_path_count 1 -scenes $scene]] } {
      if { ![dict exists $arrivals [$inst getName]] } {
        continue
      }
      set allowed [expr { 40.0 - ([dict get $arrivals [$inst getName]] - $mean) }]
    }
    set out_slack [worst_path_slack [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1 -scenes $scene]]
    if { $out_slack eq "" } {
      set out_slack 1e9
    }
    set allowed [expr { min($allowed, [clock_room $arrivals $latest [list [$inst getName]]]) }]
    set stages [expr { int(ceil(($margin_ps - $in_slack) / $stage_ps)) }]
    while { $stages > 0 && ($stages * $stage_ps > $out_slack - $margin_ps || $stages * $stage_ps > $allowed) } {
      incr stages -1
    }
    set stages [expr { min($stages, $max_stages) }]
    set cell $buffer_cell
    if { $stages < 1 && $short_cell ne "" && $short_stage_ps > 0
         && $short_stage_ps <= $out_slack - $margin_ps && $short_stage_ps <= $allowed } {
      set stages 1
      set cell $short_cell
    }
    puts [format "useful skew: %s, input %.1f ps, outputs %.1f ps, room %.1f ps, %d stages of %s" \
      [$inst getName] $in_slack $out_slack $allowed $stages $cell]
    if { $stages < 1 || $report_only } {
      continue
    }
    insert_clock_delay $clock_pin $stages $cell
    incr inserted $stages
  }
  return $inserted
}
