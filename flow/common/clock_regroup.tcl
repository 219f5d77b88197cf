# Registers far from their leaf clock buffer. The tree builder clusters a
# leaf's registers, but a gated group's leaf in top run 21 drove 13 registers
# over 114 um from one BUFx24, and its three far registers saw 71.3 ps of
# clock slew at TT against a limit of 60 ps. Such a register moves to the
# nearest leaf of the same clock group (behind the same clock gate or port),
# so that no cell is added and the tree above the leaves keeps its wires: a
# second buffer for the far registers, driven from the leaves' own net
# (top run 21t), lengthened that net by 85 um and clocked the group's other
# leaves 74 ps later at FF, which missed hold by 9.5 ps between them.

# the centre of an instance terminal's pin shapes, in database units
proc leaf_pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A register's clock pin: the load of a leaf. Clock gates and buffers make a
# net a branch, not a leaf, and blocks have their own trees.
proc leaf_is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    return 0
  }
  set name [$master getName]
  if { [string match ICG* $name] || [string match BUF* $name] || [string match INV* $name] } {
    return 0
  }
  return [expr { [[$iterm getMTerm] getName] eq "CLK" }]
}

# the input net of a buffer, or NULL
proc leaf_buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock group of a leaf buffer: the name of the first driver above it
# that is not a buffer (a clock gate's output or a port).
proc leaf_clock_group { inst } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [leaf_buffer_input $inst]
    if { $net eq "NULL" } {
      return ""
    }
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Every register on a branch of the tree, and every register more than half
# the reach from its leaf buffer on a leaf whose farthest register lies over
# reach_um away (Manhattan distance between pins), moves to the nearest other
# leaf of its group that is within half the reach and drives fewer than limit
# registers. Returns the number moved.
proc regroup_far_clock_registers { reach_um limit } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  # {net {driver group loads}} for every leaf
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        if { ![leaf_is_register_clock $iterm] } {
          set leaf 0
          break
        }
        lappend loads $iterm
      }
    }
    if { !$leaf || $driver eq "" || [llength $loads] == 0 } {
      continue
    }
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set group [leaf_clock_group [$driver getInst]]
    if { $group eq "" } {
      continue
    }
    dict set leaves [$net getName] [list $net $driver $group [llength $loads] $loads]
  }
  set moved 0
  # A register on a branch, a net that also drives clock buffers, sees the
  # slew of all their inputs: top run 21g's one such register,
  # g_park[2].u_park.entry_addr[77] on a net of 14 buffers, saw 66.0 ps at
  # TT against 60 ps. It moves to the nearest leaf of its group.
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [dict exists $leaves [$net getName]] } {
      continue
    }
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        if { [leaf_is_register_clock $iterm] } {
          lappend registers $iterm
        } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
          incr buffers
        }
      }
    }
    if { $driver eq "" || $buffers < 2 || [llength $registers] == 0 } {
      continue
    }
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set group [leaf_clock_group [$driver getInst]]
    foreach iterm $registers {
      lassign [leaf_pin_point $iterm] x y
      set best ""
      set best_distance [expr { $reach / 2 }]
      dict for {other other_entry} $leaves {
        lassign $other_entry other_net other_driver other_group other_count
        if { $other_group ne $group || $other_count >= $limit } {
          continue
        }
        lassign [leaf_pin_point $other_driver] ox oy
        set d [expr { abs($x - $ox) + abs($y - $oy) }]
        if { $d < $best_distance } {
          set best $other
          set best_distance $d
        }
      }
      if { $best eq "" } {
        puts [format "clock regroup: %s stays on the branch %s; no leaf of its group within %.1f um" \
          [[$iterm getInst] getName] [$net getName] [expr { $reach_um / 2.0 }]]
        continue
      }
      set target [dict get $leaves $best]
      $iterm disconnect
      $iterm connect [lindex $target 0]
      dict set leaves $best [lreplace $target 3 3 [expr { [lindex $target 3] + 1 }]]
      puts [format "clock regroup: %s from the branch %s to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] $best [ord::dbu_to_microns $best_distance]]
      incr moved
    }
  }
  dict for {name entry} $leaves {
    lassign $entry net driver group count loads
    lassign [leaf_pin_point $driver] dx dy
    set far {}
    set farthest 0
    foreach iterm $loads {
      lassign [leaf_pin_point $iterm] x y
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      set farthest [expr { max($farthest, $distance) }]
      if { 2 * $distance > $reach } {
        lappend far $iterm $distance
      }
    }
    if { $farthest <= $reach } {
      continue
    }
    foreach {iterm distance} $far {
      lassign [leaf_pin_point $iterm] x y
      set best ""
      set best_distance [expr { $reach / 2 }]
      dict for {other other_entry} $leaves {
        lassign $other_entry other_net other_driver other_group other_count
        if { $other eq $name || $other_group ne $group || $other_count >= $limit } {
          continue
        }
        lassign [leaf_pin_point $other_driver] ox oy
        set d [expr { abs($x - $ox) + abs($y - $oy) }]
        if { $d < $best_distance } {
          set best $other
          set best_distance $d
        }
      }
      if { $best eq "" } {
        puts [format "clock regroup: %s stays on %s, %.1f um away; no leaf of its group within %.1f um" \
          [[$iterm getInst] getName] $name [ord::dbu_to_microns $distance] [expr { $reach_um / 2.0 }]]
        continue
      }
      set target [dict get $leaves $best]
      $iterm disconnect
      $iterm connect [lindex $target 0]
      dict set leaves $best [lreplace $target 3 3 [expr { [lindex $target 3] + 1 }]]
      puts [format "clock regroup: %s from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] $name [ord::dbu_to_microns $distance] $best [ord::dbu_to_microns $best_distance]]
      incr moved
    }
  }
  return $moved
}
