source $::env(TOP_COMMON_DIR)/post_cts.tcl

# Each clock gate's tree root moves beside its gate, in the gate's row, so
# that the gate's output, a trunk net, needs no more than pin access. In top
# trial 24t two return gates and their roots stood on either side of the
# band's M6 supply straps, and their output nets kept M3-M4 wires through
# every round of the trunk stage.
proc place_gate_roots { } {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if { ![is_clock_gate [[$inst getMaster] getName]] } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$root getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    $root setPlacementStatus PLACED
    $root setOrient [$inst getOrient]
    $root setLocation [$box xMax] [$box yMin]
    lappend moved $inst $root
  }
  if { [llength $moved] == 0 } {
    return
  }
  pad_listed_cells
  detailed_placement
  foreach {inst root} $moved {
    set gate [[$inst findITerm GCLK] getBBox]
    set input [[$root findITerm A] getBBox]
    set apart [expr { max([$input xMin] - [$gate xMax], [$gate xMin] - [$input xMax], [$input yMin] - [$gate yMax], [$gate yMin] - [$input yMax], 0) }]
    puts [format "gate root: %s beside %s, pins %.2f um apart" [$root getName] [$inst getName] [ord::dbu_to_microns $apart]]
  }
}
# The y ranges of the M6 supply straps, each widened by margin (dbu), merged
proc m6_strap_bands { margin } {
  set bands {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "M6" } {
          continue
        }
        lappend bands [list [expr { [$box yMin] - $margin }] [expr { [$box yMax] + $margin }]]
      }
    }
  }
  set merged {}
  foreach band [lsort -integer -index 0 $bands] {
    if { [llength $merged] && [lindex $band 0] <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $band 1]) }]
    } else {
      lappend merged $band
    }
  }
  return $merged
}

source $::env(TOP_COMMON_DIR)/trunk_guides.tcl

# Cells with a pin on a clock trunk net, as the rule report counts them
proc trunk_cells { } {
  set cells {}
  foreach net [clock_trunk_nets {clk_core clk_ring} {ifu_part}] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] ne "ifu_part" } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# the trunk cells whose rows meet a band
proc trunk_cells_in_bands { bands } {
  set found {}
  foreach inst [trunk_cells] {
    set box [$inst getBBox]
    foreach band $bands {
      if { [$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1] } {
        lappend found [list $inst $band]
        break
      }
    }
  }
  return $found
}

# Trunk cells leave the rows under the M6 supply straps, moved to the
# nearer row clear of a strap's pair, so that their pins reach M6 beside the
# straps. In top trial 27t the trunk stage kept failing on M6 spacing to the
# band's straps at a return gate's tree root beside its gate under them,
# and in trial 24t at the strip's trunk nets.
proc clear_strap_rows { label { passes 4 } } {
  set before -1
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set left [clear_strap_rows_pass "$label, pass $pass"]
    # the legalizer puts some back where the rows beside the straps are full
    if { $left == 0 || $left == $before } {
      break
    }
    set before $left
  }
  if { $left } {
    set names [lmap entry [trunk_cells_in_bands [m6_strap_bands 0]] { [lindex $entry 0] getName }]
    puts "strap rows ($label): left under the straps themselves: [join $names { }]"
  }
}

# one pass: gives the trunk cells left in the strap rows
proc clear_strap_rows_pass { label } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [m6_strap_bands [expr { $row_height / 2 }]]
  set core [$block getCoreArea]
  set moved 0
  foreach entry [trunk_cells_in_bands $bands] {
    lassign $entry inst band
    set box [$inst getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set below [expr { (([lindex $band 0] - [$box getDY] - [$core yMin]) / $row_height) * $row_height + [$core yMin] }]
    set above [expr { (([lindex $band 1] - [$core yMin] + $row_height - 1) / $row_height) * $row_height + [$core yMin] }]
    set y [expr { $centre - [lindex $band 0] < [lindex $band 1] - $centre ? $below : $above }]
    if { $y < [$core yMin] } {
      set y $above
    }
    if { [$inst getPlacementStatus] in {LOCKED FIXED} } {
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] $y
    incr moved
  }
  if { $moved } {
    pad_listed_cells
    detailed_placement
  }
  set left [llength [trunk_cells_in_bands $bands]]
  puts "strap rows ($label): $moved trunk cells moved out, $left left in the rows of [llength $bands] strap pairs"
  return [expr { $moved ? $left : 0 }]
}

# The trunk trial's steps (TOP_TRUNK_TRIAL, README): off in the flow of
# record, which top run 26 signed off
set trunk_trial [env_var_exists_and_non_empty TOP_TRUNK_TRIAL]
if { $trunk_trial } {
  clear_strap_rows "after the tree"
  place_gate_roots
}

# The top's own registers and SRAMs meet the partitions' registers, so every
# group is brought to the partition clock pins' latency plus the insertion
# that the partition's slow view gives.
dict set ::clock_insertion ifu_part [view_insertion $::env(PART_SLOW_LIB_FILE) clk_core]
puts "partition insertion from its view: [dict get $::clock_insertion ifu_part] ps"

finish_clock_tree $::env(TOP_SDC_FILE)
if { $trunk_trial } {
  clear_strap_rows "after timing repair"
}
