source $::env(PART_COMMON_DIR)/post_cts.tcl

finish_clock_tree $::env(PART_SDC_FILE)
