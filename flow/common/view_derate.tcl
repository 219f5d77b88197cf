# Timing derates in a block's timing view.
#
# write_timing_model folds the block's clock tree and its paths from each
# input pin to the registers into one setup and one hold value a pin, but
# leaves out the SDC's timing derates: on partition run 12's fast view the
# hold value of fill_ret_data[86] is 117.3 ps with and without them, while
# the same session with them times the path to its register at 129.3 ps, and
# flat timing of the unit at 129.5 ps. The top derates the view's delay arcs
# itself, but not its check values, so a top timed on such a view reads setup
# and hold at the block's inputs better than flat timing does.
#
# derate_view_checks takes each check value of the view and adds what the
# derates cost on that pin: per data edge, what the pin's worst slack to a
# register or macro check gives for that value with the derates less the same
# without them, measured in the session that wrote the view (paths to the
# block's outputs are cut for the measure). A pin that has a check in the
# view and no checked path in the session stops the script. Where the inputs
# count from more than one clock, a pin whose paths carry no clock (an input
# under a path exception only) keeps the tool's value and is listed. A change
# below zero (the derates helping) is left out, so that no value becomes less
# strict than the tool's.

proc view_check_pins { view } {
  set fh [open $view r]
  set text [read $fh]
  close $fh
  set pins {}
  set pin ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> kind] } {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# The inputs' delays count from the clock's arrival at a reference register
# (the SDC's at_mean_arrival), which the derates move too. The hold value
# that the view folds is that arrival less the pin's worst hold slack, and the
# setup value the period less the arrival and the worst setup slack (each
# less the input delay and the clock uncertainty, which both sessions share),
# per data edge.

# clock name -> its reference register's clock pin
proc view_references {} {
  set refs {}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ","] 0]
    if { [dict exists $refs $clock] } {
      error "derate_view_checks: $clock has more than one reference pin"
    }
    dict set refs $clock $::clock_arrival::chosen($key)
  }
  if { [dict size $refs] == 0 } {
    error "derate_view_checks: the inputs count from no reference pin"
  }
  return $refs
}

proc view_reference_arrival { pin delay } {
  # arrivals are searched on demand: a slack query brings them up to date
  sta::worst_slack_cmd $delay
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
  if { $path eq "NULL" } {
    error "derate_view_checks: no clock arrival at the reference pin [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# the clock of an input's delay, where the inputs count from more than one
proc view_port_clock { pin } {
  foreach delay {max min} {
    foreach pe [find_timing_paths -from [get_ports $pin] -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
      set clock [get_property $pe startpoint_clock]
      if { $clock ne "NULL" && $clock ne "" } {
        return [get_full_name $clock]
      }
    }
  }
  return ""
}

proc view_slacks { pins refs } {
  set slacks {}
  dict for {clock ref} $refs {
    set arrival($clock,min) [view_reference_arrival $ref min]
    set arrival($clock,max) [view_reference_arrival $ref max]
  }
  set only [expr { [dict size $refs] == 1 ? [lindex [dict keys $refs] 0] : "" }]
  foreach pin $pins {
    set port [get_ports $pin]
    set clock [expr { $only ne "" ? $only : [view_port_clock $pin] }]
    if { $clock eq "" } {
      # no clocked path (an input under a path exception only)
      foreach delay {min max} {
        foreach edge {rise fall} {
          dict set slacks $pin $delay $edge skip
        }
      }
      continue
    }
    if { ![info exists arrival($clock,min)] } {
      error "derate_view_checks: $pin counts from $clock, which has no reference pin"
    }
    foreach delay {min max} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${delay}_$edge]
        set value ""
        # an unchecked pin reads an infinite slack
        if { $slack ne "" && abs($slack) < 1e6 } {
          if { $delay eq "min" } {
            set value [expr { $arrival($clock,min) - $slack }]
          } else {
            set value [expr { -($arrival($clock,max) + $slack) }]
          }
        }
        dict set slacks $pin $delay $edge $value
      }
    }
  }
  return $slacks
}

proc derate_view_checks { view } {
  set pins [view_check_pins $view]
  if { [llength $pins] == 0 } {
    error "derate_view_checks: no setup or hold value in $view"
  }
  # only the checks inside the block count, not paths to its outputs
  set_false_path -to [all_outputs]
  set refs [view_references]
  set derated [view_slacks $pins $refs]
  unset_timing_derate
  set nominal [view_slacks $pins $refs]

  # change a pin, check and edge: derated value less nominal value
  set delta {}
  set negative 0
  set skipped {}
  set worst {min 0 max 0}
  foreach pin $pins {
    foreach delay {min max} {
      foreach edge {rise fall} {
        set d [dict get $derated $pin $delay $edge]
        set n [dict get $nominal $pin $delay $edge]
        if { $d eq "skip" || $n eq "skip" } {
          dict set skipped $pin 1
          dict set delta $pin $delay $edge 0.0
          continue
        }
        if { $d eq "" && $n eq "" } {
          dict set delta $pin $delay $edge ""
          continue
        }
        if { $d eq "" || $n eq "" } {
          error "derate_view_checks: $pin $delay $edge has a checked path in only one of the sessions"
        }
        set change [expr { $d - $n }]
        if { $change < 0 } {
          incr negative
          set change 0.0
        }
        if { $change > [dict get $worst $delay] } {
          dict set worst $delay $change
        }
        dict set delta $pin $delay $edge $change
      }
    }
  }

  set fh [open $view r]
  set lines [split [read $fh] "\n"]
  close $fh
  set out {}
  set pin ""
  set kind ""
  set edge ""
  set changed 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
      set kind ""
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line -> k] } {
      set kind [expr { $k eq "hold" ? "min" : "max" }]
    } elseif { [regexp {timing_type :} $line] } {
      set kind ""
    } elseif { $kind ne "" && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> e template] } {
      if { $template ne "scalar" } {
        error "derate_view_checks: $pin has a $template table, only scalar values are handled"
      }
      set edge $e
    } elseif { $kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail] } {
      set change [dict get $delta $pin $kind $edge]
      if { $change eq "" } {
        error "derate_view_checks: $pin has a [expr { $kind eq "min" ? "hold" : "setup" }] value for data $edge but no checked path"
      }
      set line [format "%s%.5f%s" $head [expr { $value + $change }] $tail]
      set edge ""
      incr changed
    }
    lappend out $line
  }
  set fh [open $view w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts [format "view derates: %d check values on %d pins raised, at most %.1f ps (hold) and %.1f ps (setup); %d changes below zero left out" \
          $changed [llength $pins] [dict get $worst min] [dict get $worst max] $negative]
  if { [dict size $skipped] > 0 } {
    puts "view derates: left as written, with no clocked path to measure: [join [dict keys $skipped] { }]"
  }
}
