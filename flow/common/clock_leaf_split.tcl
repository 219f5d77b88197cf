# Leaf clock nets whose registers lie far from their buffer. The tree builder
# clusters a leaf's registers, but a gated group's leaf in top run 21 drove
# 13 registers over 114 um from one BUFx24, and its three far registers saw
# 71.3 ps of clock slew at TT against a limit of 60 ps. Such a leaf gets a
# second buffer of the same cell, driven from the same net as the first and
# placed among the far registers, which move to it. The clock keeps its depth,
# so the registers' latency changes only by the shorter and longer wires.

# the centre of an instance terminal's pin shapes, in database units
proc leaf_split_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A register's clock pin: the load of a leaf. Clock gates and buffers make a
# net a branch, not a leaf, and blocks have their own trees.
proc leaf_split_is_register_clock { iterm } {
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

# Every leaf net driven by a buffer whose farthest register lies more than
# reach_um from it (Manhattan distance between pins) is split: registers
# more than half the reach away go to the new buffer. Returns the number of
# leaves split.
proc split_wide_clock_leaves { reach_um } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set wide {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        if { ![leaf_split_is_register_clock $iterm] } {
          set leaf 0
          break
        }
        lappend loads $iterm
      }
    }
    if { !$leaf || $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [leaf_split_point $driver] dx dy
    set far {}
    set farthest 0
    foreach iterm $loads {
      lassign [leaf_split_point $iterm] x y
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      set farthest [expr { max($farthest, $distance) }]
      if { 2 * $distance > $reach } {
        lappend far $iterm
      }
    }
    if { $farthest > $reach && [llength $far] > 0 && [llength $far] < [llength $loads] } {
      lappend wide $net $driver $far $farthest
    }
  }
  # the nets are changed after the search, which walks the block's net list
  set split 0
  foreach {net driver far farthest} $wide {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" || $input eq "NULL" } {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [leaf_split_point $iterm] x y
      incr sx $x
      incr sy $y
    }
    set x [expr { $sx / [llength $far] }]
    set y [expr { $sy / [llength $far] }]
    set total [llength [$net getITerms]]
    set name "[$inst getName]_far"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "[$net getName]_far"]
    $out setSigType CLOCK
    if { [$net getNonDefaultRule] ne "NULL" } {
      $out setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $input
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $out
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
    }
    # placed among the far registers; the round's detailed placement
    # legalizes it with the other new cells
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock leaf split: %s, farthest register %.1f um from %s, %d of %d registers to %s" \
      [$net getName] [ord::dbu_to_microns $farthest] [$inst getName] [llength $far] \
      [expr { $total - 1 }] $name]
    incr split
  }
  return $split
}
