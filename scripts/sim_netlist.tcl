# netlist for simulation from a placed or routed database, written as the
# flow writes 6_final.v: without cells that have no signal pin
read_db $::env(SIM_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SIM_NETLIST)
