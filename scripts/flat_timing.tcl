# One mode at one corner of the flat chip, run as sta -no_init -exit by
# flat_timing.py, which reads the FIGURE lines written to FLAT_FIGURES.
set ::env(FLAT_LISTING) $::env(FLAT_FIGURES)
source [file dirname [file normalize [info script]]]/flat_design.tcl
set figures [open $::env(FLAT_FIGURES) w]
puts $figures "FIGURE partitions [llength $parts] [join $parts ,]"
puts $figures "FIGURE unannotated [llength $unannotated] [join [lrange $unannotated 0 4] ,]"

# endpoints that no clock or constraint reaches
set listing $::env(FLAT_FIGURES).unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set handle [open $listing]
set text [read $handle]
close $handle
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained

foreach side {max min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set endpoints 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
    incr endpoints
  }
  puts $figures [format "FIGURE %s_wns_ps %.1f" $side $worst]
  puts $figures [format "FIGURE %s_tns_ps %.1f" $side $total]
  puts $figures "FIGURE ${side}_failing_endpoints $endpoints"
}
puts $figures "FIGURE unconstrained_endpoints $unconstrained"

# a listed endpoint must still be reached by a path exception
foreach name [split $::env(FLAT_ALLOWED)] {
  set endpoint [get_pins -quiet $name]
  if { $endpoint eq "" } {
    set endpoint [get_ports -quiet $name]
  }
  set slack none
  if { $endpoint ne "" } {
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if { [llength $paths] } {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $figures "ALLOWED $name $slack"
}
close $figures

# the worst paths for the record
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
