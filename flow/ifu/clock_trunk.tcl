# The top's clk_core trunk, built before the tree builder runs: a buffered H
# in the band from the west port to the four partition clock pins, with the
# top's own sinks on one tap at the H's centre. The tree builder then builds
# only the leaf trees below that tap and below the clock gates, because left
# to itself it reached the partition pins 369 ps after the port (top run 10).

proc trunk_um { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# nets take their own prefix, since a net and an instance of one name break
# a Verilog netlist
proc trunk_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer { name master x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { [trunk_um $x] - $width / 2 }] [trunk_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# buffers that placement's repair put between a clock port and its sinks
proc clock_port_buffers { port_name } {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend found [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc remove_port_buffers { port_name } {
  set buffers [clock_port_buffers $port_name]
  if { [llength $buffers] } {
    remove_buffers {*}$buffers
  }
  puts "clock trunk: [llength $buffers] buffers removed from $port_name"
}

proc build_clock_trunk { master } {
  set block [ord::get_db_block]
  remove_port_buffers clk_core
  remove_port_buffers clk_ring

  set port [$block findBTerm clk_core]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set y [ord::dbu_to_microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
  set core [$block getCoreArea]
  set west [expr { [ord::dbu_to_microns [$core xMin]] + 1.0 }]

  # partition clock pins, west to east
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "ifu_part" } {
      set iterm [$inst findITerm clk_core]
      set box [$iterm getBBox]
      lappend pins [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [$box yMax]] $iterm]
    }
  }
  set pins [lsort -real -index 0 $pins]
  if { [llength $pins] != 4 } {
    utl::error FLW 960 "Clock trunk: [llength $pins] partition clock pins, not 4."
  }
  lassign [lmap pin $pins { lindex $pin 0 }] x0 x1 x2 x3
  set centre [expr { ($x0 + $x3) / 2.0 }]
  set west_half [expr { ($x0 + $x1) / 2.0 }]
  set east_half [expr { ($x2 + $x3) / 2.0 }]

  # port to centre. The centre buffer drives the two arms alone, and a tap
  # buffer beside it the top's own sinks and the middle strip branch: with
  # all four on one net, top run 15 routed it to 377 um, and the west arm's
  # input arrived 43 ps after the east arm's at SS
  set from_port [trunk_net clk_core_trunk_net_0]
  set to_centre [trunk_net clk_core_trunk_net_1]
  set centre_net [trunk_net clk_core_trunk_net_centre]
  set taps_net [trunk_net clk_core_trunk_net_taps]
  trunk_buffer clk_core_trunk_port $master $west $y $port_net $from_port
  trunk_buffer clk_core_trunk_west $master $west_half $y $from_port $to_centre
  trunk_buffer clk_core_trunk_centre $master $centre $y $to_centre $centre_net
  trunk_buffer clk_core_trunk_taps $master [expr { $centre + 4.0 }] $y $to_centre $taps_net

  # the H's arms, one buffer above each partition pin
  set arms {}
  foreach {name x} [list west $west_half east $east_half] {
    set net [trunk_net clk_core_trunk_net_$name\_arm]
    trunk_buffer clk_core_trunk_$name\_arm $master $x $y $centre_net $net
    dict set arms $name $net
  }
  set index 0
  foreach pin $pins {
    lassign $pin x pin_y iterm
    set arm [dict get $arms [expr { $index < 2 ? "west" : "east" }]]
    set net [trunk_net clk_core_trunk_net_part$index]
    trunk_buffer clk_core_trunk_part$index $master $x [expr { $pin_y + 2.0 }] $arm $net
    $iterm disconnect
    $iterm connect $net
    incr index
  }

  # The SIMD live registers in the strip under the partitions take branches
  # of their own, which leave the trunk above a channel between two
  # partitions and run down the channel, because a leaf wire from the centre
  # tap set the die's skew and clock slew (top run 11) and a branch over a
  # partition wandered on M4 to M7 and arrived 250 ps late (top run 12).
  set boxes {}
  foreach pin $pins {
    set box [[[lindex $pin 2] getInst] getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set strip_top [lindex $boxes 0 2]
  set band_y [expr { [ord::dbu_to_microns [lindex $boxes 0 3]] + 2.0 }]
  set channels {}
  for { set index 0 } { $index < 3 } { incr index } {
    lappend channels [ord::dbu_to_microns [expr { ([lindex $boxes $index 1] + [lindex $boxes [expr { $index + 1 }] 0]) / 2 }]]
  }
  set south {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [lindex [$inst getLocation] 1] < $strip_top } {
      set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
      set nearest 0
      for { set index 1 } { $index < 3 } { incr index } {
        if { abs([lindex $channels $index] - $x) < abs([lindex $channels $nearest] - $x) } {
          set nearest $index
        }
      }
      dict lappend south $nearest $iterm
    }
  }
  # In the flow of record the strip buffer stands at the strip's middle and
  # the tree builder builds the tree below it. With TOP_TRUNK_TRIAL it
  # stands in the strip's upper rows, above its M6 supply straps, and drives
  # its three or four registers itself: with a tree built below it, the
  # tree's buffers stood in the lowest rows, and the nets from the strip
  # buffer down to them crossed the straps, whose M7 stacks left them on M5
  # (top trial 24t: 82 segments on 6 nets, four of them these). Top run 29
  # built so read 69.2 ps of clock slew at TT at simd_live_q[0], 88 um from
  # its strip buffer (limit 60).
  set trunk_trial [env_var_exists_and_non_empty TOP_TRUNK_TRIAL]
  set south_nets {}
  if { $trunk_trial } {
    set strip_y [expr { [ord::dbu_to_microns $strip_top] - 2.0 }]
  } else {
    set strip_y [expr { [ord::dbu_to_microns $strip_top] / 2.0 }]
  }
  dict for {index iterms} $south {
    set x [lindex $channels $index]
    set feed [dict get {0 west 1 centre 2 east} $index]
    set feed [expr { $feed eq "centre" ? $taps_net : [dict get $arms $feed] }]
    set branch [trunk_net clk_core_trunk_net_south$index]
    set leaf [trunk_net clk_core_south_net$index]
    trunk_buffer clk_core_trunk_south$index $master $x $band_y $feed $branch
    trunk_buffer clk_core_south$index $master $x $strip_y $branch $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend south_nets [$leaf getName]
    puts "clock trunk: [llength $iterms] strip registers on the branch down the channel at [format %.1f $x] um"
  }

  # the top's own sinks on the centre tap
  set top_net [trunk_net clk_core_top]
  trunk_buffer clk_core_trunk_top $master $centre $y $taps_net $top_net
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_core_trunk_port" } {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  global_connect

  # Trunk nets at twice the width and spacing on the layers that
  # TRUNK_NDR_LAYERS names, which halves their resistance. With M5 among
  # them, top run 16's trial stayed at 100 to 139 router violations after 19
  # passes, 108 of them rect-only shapes on M5 where the wide stubs met the
  # pins' vias.
  if { [env_var_exists_and_non_empty TRUNK_NDR_LAYERS] } {
    set tech [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach name $::env(TRUNK_NDR_LAYERS) {
      set layer [$tech findLayer $name]
      lappend widths $name [expr { 2.0 * [$layer getWidth] / $units }]
      lappend spacings $name [expr { 2.0 * [$layer getSpacing] / $units }]
    }
    create_ndr -name clk_trunk_2w2s -width $widths -spacing $spacings
    set wide 0
    foreach net [$block getNets] {
      if { [string match clk_core_trunk_net_* [$net getName]] } {
        assign_ndr -ndr clk_trunk_2w2s -net [$net getName]
        incr wide
      }
    }
    puts "clock trunk: $wide nets at twice the width and spacing on $::env(TRUNK_NDR_LAYERS)"
  }

  # the tree builder's nets: the top tap, the ring clock, the strip buffers'
  # nets (with TOP_TRUNK_TRIAL leaf nets instead) and every clock gate's
  # output
  set tree_nets [list clk_core_top [[[$block findBTerm clk_ring] getNet] getName]]
  if { !$trunk_trial } {
    lappend tree_nets {*}$south_nets
  }
  foreach inst [$block getInsts] {
    if { [is_clock_gate [[$inst getMaster] getName]] } {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  puts "clock trunk: [format %.1f $centre] um centre, partition pins at [format {%.1f %.1f %.1f %.1f} $x0 $x1 $x2 $x3]"
  return $tree_nets
}
