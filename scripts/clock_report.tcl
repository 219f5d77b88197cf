# Core clock arrival at every register and SRAM clock pin of the flat chip,
# run as sta -no_init -exit by clock_report.py, which reads the SINK lines
# written to FLAT_FIGURES.
set ::env(FLAT_LISTING) $::env(FLAT_FIGURES)
source [file dirname [file normalize [info script]]]/flat_design.tcl
set figures [open $::env(FLAT_FIGURES) w]
puts $figures "FIGURE partitions [llength $parts] [join $parts ,]"
puts $figures "FIGURE unannotated [llength $unannotated] [join [lrange $unannotated 0 4] ,]"
puts $figures "FIGURE propagated [get_property [get_clocks clk_core] is_propagated]"

# Registers and SRAMs alike take the rising edge. Clock gates pass the clock
# on and are no sinks.
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend sinks register $pin
  }
}
set srams [concat [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]]
foreach cell $srams {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      lappend sinks sram $pin
    }
  }
}
foreach {kind pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" } {
    puts $figures "SINK $kind [get_full_name $pin] none none"
  } else {
    puts $figures [format "SINK %s %s %.2f %.2f" $kind [get_full_name $pin] $late $early]
  }
}
close $figures
