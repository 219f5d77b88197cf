# Only this corner's libraries are loaded, because with several loaded
# write_timing_model gives every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set source $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $source.odb

# flow constraints with clk_core undriven, against the built tree from the
# clock tree stage on
set ::SIGNOFF_MODE view
set built [string match {[456]_*} $::env(VIEW_SOURCE)]
if { $built } {
  set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC_FILE)
if { $built } {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $source.spef] } {
  read_spef $source.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Each view is written under another name and then renamed, because the
# top's flow may read the views while they are rewritten.
set view $::env(RESULTS_DIR)/ifu_part_$corner.lib
write_timing_model -library_name ifu_part_$corner -cell_name ifu_part $view.partial

# write_timing_model leaves the derates out of the setup and hold values
source $::env(PART_COMMON_DIR)/view_derate.tcl
derate_view_checks $view.partial
file rename -force $view.partial $view

if { $corner eq "slow" } {
  set lef $::env(RESULTS_DIR)/ifu_part.lef
  write_abstract_lef -bloat_occupied_layers $lef.partial
  file rename -force $lef.partial $lef
}
