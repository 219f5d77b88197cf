# Shift paths between flops of different clock gates, and those from the
# scan_in ports, can miss hold at either corner. Delay buffers go on such
# scan inputs in a few passes, each timed once, which is far quicker than
# repairing them one endpoint at a time.
# margin in the libraries' time unit (ps)
proc scan_hold_pins { margin_ps } {
  set pins {}
  set seen {}
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin_ps -scenes $corner]
    set count 0
    foreach path_end $ends {
      set pin [$path_end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "" && $iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen $iterm] } {
        dict set seen $iterm 1
        lappend pins $pin $iterm
        incr count
      }
    }
    puts "scan hold: $count new scan inputs among [llength $ends] $corner hold endpoints under $margin_ps ps"
  }
  return $pins
}

# Delay buffers at the pins that FINDER returns ({pin iterm ...}), one a pin
# and pass, each beside its instance and named PREFIX_N, until FINDER returns
# none or PASSES have run; gives {buffers passes}.
# With refresh off, the nets that a pass changes keep the estimate that the
# session's parasitics source gives them, and every other net its extracted
# wires (the ECO round).
proc delay_pins_in_passes { finder buffer_cell prefix passes { refresh 1 } } {
  global hold_delay_count
  if { ![info exists hold_delay_count($prefix)] } {
    set hold_delay_count($prefix) 0
  }
  set start $hold_delay_count($prefix)
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set pins [{*}$finder]
    if { ![llength $pins] } {
      break
    }
    foreach {pin iterm} $pins {
      set origin [[$iterm getInst] getLocation]
      # a hardened block's origin lies far from its pins: at its own pin
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set box [$iterm getBBox]
        set origin [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]] \
        -buffer_name ${prefix}_$hold_delay_count($prefix)
      incr hold_delay_count($prefix)
    }
    if { $refresh } {
      estimate_parasitics -placement
    }
  }
  return [list [expr { $hold_delay_count($prefix) - $start }] $pass]
}

proc repair_scan_hold { buffer_cell margin_ps { passes 4 } } {
  lassign [delay_pins_in_passes [list scan_hold_pins $margin_ps] $buffer_cell scan_hold $passes] count
  puts "scan hold: $count delay buffers on scan inputs"
  return $count
}
