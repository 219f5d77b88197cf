# A clock gate's clock pin both has a setup check and passes the clock
# straight to an output. No Liberty attribute for it reaches Tcl.
proc is_clock_gate { master } {
  # a hardened block's timing model is never a clock gate, and reading its
  # arcs this way crashes
  set db_master [[ord::get_db] findMaster $master]
  if { $db_master ne "NULL" && [$db_master isBlock] } {
    return 0
  }
  set cell [sta::find_liberty_cell $master]
  if { $cell eq "" || $cell eq "NULL" } {
    return 0
  }
  set checked {}
  set passed {}
  foreach arcs [$cell timing_arc_sets] {
    if { ![regexp {^\S+ (\S+) -> (\S+)$} [$arcs full_name] -> from to] } {
      continue
    }
    switch [$arcs role] {
      setup { lappend checked $from }
      combinational { lappend passed $from }
    }
  }
  foreach pin $checked {
    if { $pin in $passed } {
      return 1
    }
  }
  return 0
}

proc padded_masters { {min_signal_pins 5} } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![$master isCore] } {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {SIGNAL CLOCK} } {
          incr signals
        }
      }
      if { $signals >= $min_signal_pins || [is_clock_gate [$master getName]] } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# one site on each side; instance and master padding win over the flow's -global setting
proc pad_listed_cells { {sites 1} } {
  set names [padded_masters]
  set_placement_padding -masters $names -left $sites -right $sites
  utl::info FLW 910 "Placement padding of $sites site on [llength $names] masters."
}
