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
place_gate_roots

# The top's own registers and SRAMs meet the partitions' registers, so every
# group is brought to the partition clock pins' latency plus the insertion
# that the partition's slow view gives.
dict set ::clock_insertion ifu_part [view_insertion $::env(PART_SLOW_LIB_FILE) clk_core]
puts "partition insertion from its view: [dict get $::clock_insertion ifu_part] ps"

finish_clock_tree $::env(TOP_SDC_FILE)
