source $::env(TOP_COMMON_DIR)/post_cts.tcl

# The top's own registers and SRAMs meet the partitions' registers, so every
# group is brought to the partition clock pins' latency plus the insertion
# that the partition's slow view gives.
dict set ::clock_insertion ifu_part [view_insertion $::env(PART_SLOW_LIB_FILE) clk_core]
puts "partition insertion from its view: [dict get $::clock_insertion ifu_part] ps"

finish_clock_tree $::env(TOP_SDC_FILE)
