# Only this corner's libraries are loaded, because with several loaded
# write_timing_model gives every view the slow corner's clock-to-output.
set out $::env(HANDOFF_PREFIX)
set corner $::env(HANDOFF_CORNER)
set cell [file tail $out]

foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set ::SIGNOFF_MODE view
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the parasitics come after the SDC, whose set_load is timed wrongly until
# they are read again
read_spef ${out}_$corner.spef

write_timing_model -library_name ${cell}_$corner -cell_name $cell ${out}_$corner.lib.partial

# write_timing_model leaves the derates out of the setup and hold values
source [file join [file dirname [info script]] .. common view_derate.tcl]
derate_view_checks ${out}_$corner.lib.partial
file rename -force ${out}_$corner.lib.partial ${out}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
