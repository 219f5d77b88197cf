# Parasitics and netlist of one level for flat timing, written to
# EXTRACT_OUT.spef and .v. A placed database has no wires, so with
# EXTRACT_ESTIMATE=1 its parasitics are estimated from placement, and
# EXTRACT_OUT.source records that, so that no sign-off figure is drawn from them.
set platform $::env(FLOW_HOME)/platforms/asap7
set odb $::env(EXTRACT_ODB)
set out $::env(EXTRACT_OUT)
set estimate [expr { [info exists ::env(EXTRACT_ESTIMATE)] && $::env(EXTRACT_ESTIMATE) eq "1" }]

read_db $odb
set block [ord::get_db_block]

# wired signal nets tell a routed database from a placed one
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr wired
  }
}
set clock_nets [llength [lsearch -all -glob [lmap net [$block getNets] { $net getName }] clknet_*]]

if { $wired > 0 && !$estimate } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  set kind extracted
  set method "extract_parasitics with $platform/rcx_patterns.rules"
} elseif { $estimate } {
  # estimation times every net, so it needs the cells' Liberty
  foreach lib $::env(EXTRACT_LIBS) {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out.spef
  set kind estimated
  set method "estimate_parasitics -placement with $platform/setRC.tcl"
} else {
  utl::error FLW 970 "$odb has no signal wiring; set EXTRACT_ESTIMATE=1 for estimated parasitics."
}

# fill, tap and decap cells have no signal pins and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr { [$mterm getSigType] ni {POWER GROUND} } }]
    if { 1 ni $signals } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v

set source [open $out.source w]
puts $source "parasitics $kind"
puts $source "database [file normalize $odb]"
puts $source "method $method"
puts $source "wired_nets $wired"
puts $source "clock_tree_nets $clock_nets"
close $source
utl::info FLW 971 "Parasitics of [$block getName] $kind from $odb ($wired wired nets, $clock_nets clock tree nets)."
