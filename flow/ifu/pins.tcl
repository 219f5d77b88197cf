proc bus { name first last } {
  set step [expr { $last >= $first ? 1 : -1 }]
  set bits {}
  for { set i $first } { $i != $last + $step } { incr i $step } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc interleave { first second } {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

proc track_near { layer axis value } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target [expr { round($value * $dbu) }]
  set best ""
  foreach track [expr { $axis eq "x" ? [$grid getGridX] : [$grid getGridY] }] {
    if { $best eq "" || abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { double($best) / $dbu }]
}

# pins in the given order along an edge, from start at pitch (um)
proc place_along { edge layer start pitch names } {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set position $start
  foreach name $names {
    if { $edge in {north south} } {
      set x [track_near $layer x $position]
      set y [expr { $edge eq "north" ? $die_uy : $die_ly }]
      set size {0.024 0.192}
    } else {
      set x [expr { $edge eq "east" ? $die_ux : $die_lx }]
      set y [track_near $layer y $position]
      set size [expr { $layer eq "M6" ? {0.192 0.032} : {0.192 0.024} }]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

set block [ord::get_db_block]
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy

# SIMD pins directly south of each partition's own pins, from the pin order
set order $::env(TOP_PIN_DIR)/ifu_part.pins
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ifu_part" } {
    continue
  }
  if { ![regexp {^u_part(\d)$} [$inst getName] -> n] } {
    utl::error FLW 940 "Partition [$inst getName] has no SIMD number."
  }
  set origin [expr { double([lindex [$inst getLocation] 0]) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set script $::env(OBJECTS_DIR)/pins_simd$n.tcl
  exec $::env(PYTHON_EXE) $::env(TOP_PIN_DIR)/pin_order.py $order --platform $::env(PLATFORM_DIR) \
    --die [expr { $die_ux - $die_lx }] [expr { $die_uy - $die_ly }] --origin $origin --edges south \
    --rename simd_=simd${n}_ --only-renamed --tcl $script
  source $script

  # the live bit beside the redirect pins, which it qualifies
  place_along south M5 [expr { $origin + 19.200 }] 0 [list simd${n}_live]
}

# clocks, resets, scan and ring on the west edge, above the partition row;
# both clocks lie on M6, clk_core at the middle of the band that carries its
# trunk. clk_ring is one partition strap pitch (5.376 um) lower, so that it
# stands in the same gap between the M6 strap pairs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_top [expr { double([[[$block findInst u_part0] getBBox] yMax]) / $dbu }]
set sram_bottom $die_uy
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set sram_bottom [expr { min($sram_bottom, double([[$inst getBBox] yMin]) / $dbu) }]
  }
}
set band_middle [expr { ($part_top + $sram_bottom - 1.08) / 2 }]
place_along west M4 [expr { $part_top + 1.728 }] 0.384 {rst_core_n rst_ring_n}
place_along west M6 $band_middle 0 {clk_core}
place_along west M6 [expr { $band_middle - 5.376 }] 0 {clk_ring}
place_along west M4 [expr { $part_top + 11.52 }] 0.288 [concat scan_en [interleave [bus scan_in 0 35] \
  [bus scan_out 0 35]]]
place_along west M4 [expr { $part_top + 35.52 }] 0.288 [concat ring_in_valid [bus ring_in_data 0 47] \
  ring_out_valid [bus ring_out_data 0 47]]

# L2 pins on the north edge over the cache: the return's low half over the
# west pairs, the request over the tags and the high half over the east pairs
set l2 [concat [bus l2_ret_data 0 127] l2_ret_valid l2_ret_ready l2_live l2_req_valid l2_req_ready \
  [bus l2_req_addr 0 47] [bus l2_ret_data 128 255]]
set sram_west $die_ux
set sram_east $die_lx
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set sram_west [expr { min($sram_west, double([$box xMin]) / $dbu) }]
    set sram_east [expr { max($sram_east, double([$box xMax]) / $dbu) }]
  }
}
set l2_pitch [expr { floor(($sram_east - $sram_west) / [llength $l2] / 0.048) * 0.048 }]
place_along north M5 [expr { $sram_west + 0.5 * $l2_pitch }] $l2_pitch $l2

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 941 "Port [$bterm getName] has no place."
  }
}
