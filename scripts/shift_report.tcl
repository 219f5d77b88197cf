# Shift-mode report of one level at one corner in a plain OpenSTA session
# (sta -no_init -exit), on the hand-off's views: the netlist, the corner's
# Liberty and SPEF, and the written shift-mode SDC, read as a chip team reads
# them. It prints the worst hold path that ends at the SI pin of a register
# behind a clock gate, the worst path from scan_en to a scan flop's SE pin and
# to a clock gate's SE pin, and the unconstrained endpoints, and fails when a
# gated register's SI pin or an SE pin has no timed path, when no gated
# register is found, or when an endpoint is unconstrained that the flat
# timing check does not allow. Slack itself is
# sign-off's to judge and is only printed here.
#
# Environment: SHIFT_LIBS (Liberty files), SHIFT_NETLIST, SHIFT_DESIGN,
# SHIFT_SPEF, SHIFT_SDC, SHIFT_REPORT (the report's path), SHIFT_ALLOWED (the
# flat timing check's list of endpoints that check_setup may call
# unconstrained).

foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SHIFT_NETLIST)
link_design $::env(SHIFT_DESIGN)
read_sdc $::env(SHIFT_SDC)
# the parasitics after the SDC, whose set_load is timed wrongly until they
# are read again
read_spef $::env(SHIFT_SPEF)

set report_path $::env(SHIFT_REPORT)
close [open $report_path w]
set failures {}
proc say { text } {
  set handle [open $::report_path a]
  puts $handle $text
  close $handle
  puts $text
}

# Leaf input pins that a net reaches through buffers, inverters and module
# boundaries, with each pin's polarity from the start (0 for none, 1 for
# inverted).
proc leaf_loads { net } {
  set found {}
  set nets [list $net 0]
  while { [llength $nets] } {
    set next {}
    foreach {net inverted} $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if { [get_property $pin is_hierarchical] } {
          lappend next [get_nets [get_full_name $pin]] $inverted
          continue
        }
        set inst [get_cells -of_objects $pin]
        if { [get_property $inst is_buffer] || [get_property $inst is_inverter] } {
          set output [get_pins -of_objects $inst -filter "direction == output"]
          lappend next [get_nets -of_objects $output] \
            [expr { [get_property $inst is_inverter] ? 1 - $inverted : $inverted }]
        } else {
          lappend found $pin $inverted
        }
      }
    }
    set nets $next
  }
  return $found
}

proc pin_named { pin name } {
  return [expr { [get_property $pin lib_pin_name] eq $name }]
}

# registers behind each clock gate, through the gate's own clock tree
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set gated_si {}
foreach gate $gates {
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  foreach {pin inverted} [leaf_loads [get_nets -of_objects $gclk]] {
    if { ![pin_named $pin CLK] } {
      continue
    }
    set si [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/SI"]
    if { $si ne "" } {
      lappend gated_si $si
    }
  }
}

# the scan enable's leaves
set flop_se {}
set gate_se {}
foreach {pin inverted} [leaf_loads [get_nets scan_en]] {
  if { ![pin_named $pin SE] } {
    continue
  }
  if { [get_property [get_cells -of_objects $pin] is_clock_gate] } {
    lappend gate_se $pin
  } else {
    lappend flop_se $pin
  }
}

say "design $::env(SHIFT_DESIGN), SDC $::env(SHIFT_SDC)"
say "parasitics $::env(SHIFT_SPEF)"
say "clock gates [llength $gates], scan flops behind them [llength $gated_si],\
 scan flop SE pins [llength $flop_se], clock gate SE pins [llength $gate_se]"

# pins of a list with no timed path of the given kind
proc untimed { pins kind args } {
  set timed {}
  foreach path [find_timing_paths {*}$args -to $pins -path_delay $kind \
                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  set missing {}
  foreach pin $pins {
    if { ![dict exists $timed [get_full_name $pin]] } {
      lappend missing [get_full_name $pin]
    }
  }
  return $missing
}

proc check_pins { label pins kind args } {
  global failures
  if { [llength $pins] == 0 } {
    lappend failures "no $label found"
    return
  }
  set missing [untimed $pins $kind {*}$args]
  if { [llength $missing] } {
    lappend failures "[llength $missing] of [llength $pins] $label have no timed $kind path,\
 first [join [lrange $missing 0 4] {, }]"
  }
}

check_pins "SI pins of registers behind a clock gate" $gated_si min
check_pins "scan flop SE pins" $flop_se max -from [get_ports scan_en]
check_pins "clock gate SE pins" $gate_se max -from [get_ports scan_en]

set fields {-fields {slew cap input_pins} -digits 1}
if { [llength $gated_si] } {
  say "\nworst hold path to the SI pin of a register behind a clock gate"
  report_checks -path_delay min -to $gated_si -format full_clock_expanded \
    {*}$fields -no_line_splits >> $report_path
}
foreach {label pins} [list "a scan flop's SE pin" $flop_se "a clock gate's SE pin" $gate_se] {
  if { [llength $pins] } {
    say "\nworst setup path from scan_en to $label"
    report_checks -path_delay max -from [get_ports scan_en] -to $pins \
      -format full_clock_expanded {*}$fields -no_line_splits >> $report_path
  }
}

say "\nworst slack of the level: setup [format %.1f [sta::worst_slack -max]] ps,\
 hold [format %.1f [sta::worst_slack -min]] ps"

check_setup -verbose -unconstrained_endpoints > $report_path.unconstrained
set handle [open $report_path.unconstrained]
set text [read $handle]
close $handle
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained
# The endpoints that the flat timing check allows (its list, with reasons)
# pass only where a timed path, under their path exception, reaches them.
set allowed {}
set handle [open $::env(SHIFT_ALLOWED)]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] ne "" && ![string match "#*" $line] } {
    lappend allowed [lindex $line 0]
  }
}
close $handle
set listed {}
foreach line [split $text "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    lappend listed $name
  }
}
say "unconstrained endpoints $unconstrained"
if { [llength $listed] != $unconstrained } {
  lappend failures "check_setup counted $unconstrained unconstrained endpoints and listed [llength $listed]"
}
set refused {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [lsearch -exact $allowed $name] >= 0 \
         && [llength [find_timing_paths -to $pin -path_delay max]] } {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    say "  $name: allowed (flat timing's list), timed by its path exception,\
 slack [format %.1f [get_property $path slack]] ps"
  } else {
    lappend refused $name
  }
}
if { [llength $refused] } {
  set handle [open $report_path a]
  puts $handle "not allowed:\n  [join $refused "\n  "]"
  close $handle
  lappend failures "[llength $refused] unconstrained endpoints not allowed,\
 first [join [lrange $refused 0 4] {, }]"
}

foreach failure $failures {
  say "FAIL  $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "PASS  shift mode times every gated register and SE pin"
