# The flat chip in one mode at one corner, sourced by flat_timing.tcl and
# clock_report.tcl. The inputs come in FLAT_* variables.
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# cells at the corner; the SRAMs have a typical view only. Some output pins of
# the kit's SIMPLE cells carry timing groups, which are dropped with a warning.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# both levels
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ifu

set parts [lsort [lmap inst [get_cells -filter "ref_name == ifu_part" *] { get_full_name $inst }]]

proc read_parasitics { parts } {
  foreach part $parts {
    read_spef -path $part $::env(FLAT_PART_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

# The SDC picks its port reference register from the propagated tree, which
# needs the parasitics first, and a load that it sets afterwards is only
# timed right once they are read again.
read_parasitics $parts
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)

# The SDC's shift mode leaves scan_en free, so every clock gate passes the
# clock and the enable is timed to every SE pin, as in sign-off.
source $root/constraints/ifu.sdc

# the partition's SRAMs, as its own constraints derate them
set regfiles [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $regfiles
set_timing_derate -cell_delay -late 1.10 $regfiles
set_timing_derate -cell_check -late 1.10 $regfiles

if { $::env(FLAT_CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}
read_parasitics $parts

# annotation: every driver with a load must have parasitics, and an input
# port that drives nothing has no net in the SPEF
set listing $::env(FLAT_LISTING).annotation
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [read $handle] "\n"]
close $handle
set unannotated {}
foreach line $lines {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if { $net ne "" } {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { $pin eq "" || $loads > 0 } {
    lappend unannotated $name
  }
}
if { [lsearch -glob $lines "Found * partially unannotated drivers."] < 0 } {
  lappend unannotated "(no annotation report)"
}

