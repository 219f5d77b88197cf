# Inputs that the top feeds from its ports with no register between hold from
# before the block's mean (see the plan, Port budgets), so the registers that
# they reach by a short path miss hold by up to the budget plus the skew.
# Repair put its delay buffers where the input fans out, ahead of the long
# paths to the same pin as well (partition run 10: 80 ps of buffers between
# simd_pick[6] and the op queue's avail register, -12.5 ps of setup), so
# these endpoints get their delay at their own data pin instead, one buffer
# a pass, while their setup slack allows it, or else at the input of their
# short path nearest the register that allows it. Endpoints with neither are
# left to repair. The passes are those of scan_hold.tcl, which is sourced
# first.

# {pin iterm} of register data pins, or gate inputs on their short path,
# whose worst hold path at some corner starts at one of the ports, misses
# the margin and has setup slack to spare
proc port_hold_pins { ports margin_ps setup_floor_ps } {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max $margin_ps -scenes $corner] {
      set pin [$path_end pin]
      if { ![$pin is_top_level_port] } {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  # Setup slack is read once the path lists are gone: read among them, it
  # stopped openroad on an assertion.
  # Input pins of the hardened blocks whose masters PORT_HOLD_BLOCK_MASTERS
  # lists count as data pins: at the top, the SIMD inputs reach the
  # partitions' pins from the ports with no register between, and the
  # round's repair_timing left u_part1/simd_op_ready at -10.2 ps through
  # three rounds (top run 23) with 44 ps of setup slack there.
  set blocks [expr { [env_var_exists_and_non_empty PORT_HOLD_BLOCK_MASTERS] ? $::env(PORT_HOLD_BLOCK_MASTERS) : {} }]
  set pins {}
  set short 0
  set branch {}
  foreach name [dict keys $found] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getMTerm] getName] ni {D SI}
         && [[[$iterm getInst] getMaster] getName] ni $blocks } {
      continue
    }
    if { [get_property $pin slack_max] < $setup_floor_ps } {
      dict set branch $name 1
      continue
    }
    lappend pins $pin $iterm
  }
  # Where the data pin has too little setup slack, the short path often
  # reaches it through a gate input that the long paths do not pass
  # (partition run 12: simd_op_ready into spare_count[1], 34.3 ps of setup
  # at SS at the data pin and 195.4 ps at the OR4 input on the short path),
  # so the delay goes on the input of the short path nearest the register
  # whose setup slack keeps the floor.
  set chosen {}
  foreach name [dict keys $branch] {
    set input [short_branch_pin $ports $name $setup_floor_ps]
    if { $input eq "" } {
      incr short
    } elseif { ![dict exists $chosen $input] } {
      dict set chosen $input 1
      set pin [get_pins $input]
      lappend pins $pin [sta::sta_to_db_pin $pin]
    }
  }
  puts "port hold: [expr { [llength $pins] / 2 }] pins to delay ([dict size $chosen] on short branches),\
    $short left to repair for their setup slack"
  return $pins
}

# the full name of the cell input on the worst hold path from the ports to
# the register data pin, nearest the register, whose setup slack at every
# corner is at least the floor; empty if none
proc short_branch_pin { ports name setup_floor_ps } {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -from $ports -to [get_pins $name] \
                      -group_path_count 1 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "input" } {
        lappend names [get_full_name $pin]
      }
    }
  }
  # the path's pins run from the register back to the port; the data pin
  # itself was read already, and the first cell after the port drives every
  # path of the input
  foreach input [lrange $names 1 end-1] {
    if { [get_property [get_pins $input] slack_max] >= $setup_floor_ps } {
      return $input
    }
  }
  return ""
}

proc repair_port_hold { ports buffer_cell margin_ps setup_floor_ps { passes 10 } { refresh 1 } } {
  lassign [delay_pins_in_passes [list port_hold_pins $ports $margin_ps $setup_floor_ps] \
    $buffer_cell port_hold $passes $refresh] count done
  puts "port hold: $count delay buffers in $done passes"
  return $count
}

# the pins that were given, for delay_pins_in_passes
proc port_hold_given { pins } {
  return $pins
}

# repair_port_hold with a setup slack kept after each buffer (keep_ps): a
# buffer whose pin's setup slack falls under it once the buffer is in becomes
# the next, faster cell of the list (buffer_cells, the first is placed), and
# is taken out again when the last one falls under it too; that pin then
# gets no other buffer in this round. The floor (setup_floor_ps) only
# chooses the pins worth a try. In top run 23's fourth round a BUFx2 in LVT
# went on u_part1/simd_op_ready where setup stood above the 20 ps floor, the
# round's setup repair to its 20 ps margin then made it a BUFx6f in SLVT, and
# sign-off read -1.5 ps of hold there with +16.6 ps of setup; in a trial of
# this round (top run 24x) the BUFx2 in LVT left that pin under 5 ps of setup
# and was taken out. Gives the number of buffers kept.
proc repair_port_hold_kept { ports buffer_cells margin_ps setup_floor_ps keep_ps passes } {
  global hold_delay_count
  if { ![info exists hold_delay_count(port_hold)] } {
    set hold_delay_count(port_hold) 0
  }
  set refused {}
  set kept 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set pins {}
    foreach {pin iterm} [port_hold_pins $ports $margin_ps $setup_floor_ps] {
      if { ![dict exists $refused [get_full_name $pin]] } {
        lappend pins $pin $iterm
      }
    }
    if { ![llength $pins] } {
      break
    }
    set index $hold_delay_count(port_hold)
    set placed {}
    foreach {pin iterm} $pins {
      lappend placed [get_full_name $pin] port_hold_$index
      incr index
    }
    delay_pins_in_passes [list port_hold_given $pins] [lindex $buffer_cells 0] port_hold 1 0
    set swapped 0
    set removed 0
    foreach {name buffer} $placed {
      if { [get_property [get_pins $name] slack_max] >= $keep_ps } {
        incr kept
        continue
      }
      # insert_buffer appends a number to the name that it is given, so the
      # buffer is the pin's driver
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"]
      if { [llength $drivers] != 1 || ![string match ${buffer}* [set cell [get_full_name [[lindex $drivers 0] instance]]]] } {
        utl::error FLW 976 "port hold: buffer $buffer at $name not found."
      }
      set fits 0
      foreach faster [lrange $buffer_cells 1 end] {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$faster] 0]
        if { [get_property [get_pins $name] slack_max] >= $keep_ps } {
          set fits 1
          break
        }
      }
      if { $fits } {
        incr kept
        incr swapped
        continue
      }
      # remove_buffers with an empty argument strips every buffer
      remove_buffers [get_cells $cell]
      if { [llength [get_cells -quiet $cell]] } {
        utl::error FLW 977 "port hold: buffer $cell at $name could not be taken out."
      }
      dict set refused $name 1
      incr removed
    }
    puts "port hold: pass [expr { $pass + 1 }]: [expr { [llength $placed] / 2 }] buffers placed, $swapped made\
      faster and $removed taken out again under $keep_ps ps of setup"
  }
  puts "port hold: $kept delay buffers kept, [dict size $refused] pins left to repair for their setup slack:\
    [join [dict keys $refused]]"
  return $kept
}

# every port hold buffer with the buffer or gate that drives it, unless that
# is a hardened block, so that the round's timing repair keeps their delay
proc port_hold_chain_cells { } {
  set cells {}
  foreach cell [get_cells -quiet port_hold_*] {
    lappend cells $cell
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if { ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}
