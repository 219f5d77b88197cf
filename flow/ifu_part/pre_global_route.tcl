source $::env(PART_COMMON_DIR)/padding.tcl

pad_listed_cells

# the layer adjustments are read again, since the floorplan stored the
# platform's
source $::env(FASTROUTE_TCL)
