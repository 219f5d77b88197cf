export DESIGN_NAME = ifu_part
export DESIGN_NICKNAME = ifu_part
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export PART_FLOW_DIR = $(PROJECT_ROOT)/flow/ifu_part
export PART_COMMON_DIR = $(PROJECT_ROOT)/flow/common
export PART_PIN_DIR = $(PROJECT_ROOT)/flow/pins
# ORFS unsets SDC_FILE after synthesis, and the clock tree stage reads the SDC again
export PART_SDC_FILE = $(PROJECT_ROOT)/constraints/ifu_part.sdc
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# sources, in the order of the design description
PART_DESIGN_JSON = $(PROJECT_ROOT)/designs/ifu_part.json
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN_JSON)))
endif
export SDC_FILE = $(PART_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# SRAMs, with their typical-only views at both corners
PART_SRAMS = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(PART_SRAMS),$(PLATFORM_LEF_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(PART_SRAMS),$(PLATFORM_LIB_DIR)/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: WC for synthesis, SS for setup and FF for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis: LVT gives the flops and clock buffers, and RVT stays in for
# ICGx1_ASAP7_75t_R, which the clock-gate wrapper instantiates
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan
export DIE_AREA := $(shell python3 $(PART_FLOW_DIR)/floorplan.py --die)
export CORE_AREA := $(shell python3 $(PART_FLOW_DIR)/floorplan.py --core)
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macro_place.tcl
PART_HALO := $(shell python3 $(PART_FLOW_DIR)/floorplan.py --halo)
export MACRO_ROWS_HALO_X = $(word 1,$(PART_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(PART_HALO))
export PDN_TCL = $(PART_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/post_floorplan.tcl

# routing layers: the partition ends on M6, and clock nets keep to M5-M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(PART_FLOW_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/pre_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PART_FLOW_DIR)/pre_place.tcl

# clock tree and routing
# SLVT buffers, with the clock gates upsized in PRE_CTS_TCL, took the latest
# group from 340 to 297 ps at SS on placement parasitics (partition run 7's
# placement)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(PART_FLOW_DIR)/pre_cts.tcl
export FASTROUTE_TCL = $(PART_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/pre_global_route.tcl

# Hold is repaired 8 ps past zero, because the fakeregfile inputs need about
# 50 ps at every corner and flat timing reads a block's hold a few ps worse.
export HOLD_SLACK_MARGIN = 8

# The pick and redirect inputs hold from 70 ps before the block's mean, and
# the registers that they reach by a short path get their delay at their own
# data pins after the tree (flow/common/port_hold.tcl), not where the input
# also fans out to its long paths.
export PORT_HOLD_INPUTS = simd_pick[*] simd_op_ready simd_redirect_valid simd_redirect_wave[*] simd_redirect_pc[*]
# A data pin gets its buffer while its setup slack at placement is at least
# this floor (ps). At 90 ps the avail registers, which the pick reaches by one
# path that is both its short and its long one (52 ps of setup at SS), were
# left to the flow's hold repair, which stops at the setup margin of 59 ps,
# and missed hold by 5.3 ps at FF in partition run 11. One BUFx2 costs about
# 17 ps at SS.
export PORT_HOLD_SETUP_FLOOR = 40

# Setup is repaired after the tree to 59 ps (5% of the period) on placement
# parasitics: partition run 8 met by 0.1 ps there and missed by 41.9 ps on
# extracted wires (the registered redirect's fanout into the wave state).
export SETUP_SLACK_MARGIN = 59

# Slew is repaired to 80% of the 0.32 ns limit before routing: partition run 8
# missed it after routing on 43 pins at SS, worst 0.384 ns at FF, in the
# align logic.
export SLEW_MARGIN = 20

# Timing is repaired after the tree in POST_CTS_TCL, once the tree is
# balanced and the port budgets count from it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# the ECO round on the routed database, which reads the constraints again
# on the extracted wires
export ECO_SDC_FILE = $(PART_SDC_FILE)
# The round may change up to 1,500 nets: useful skew on the registered
# redirect's fanout moves the hold of about 300 endpoints into the range
# that the round repairs with delay cells (partition run 9).
export ECO_MAX_NETS = 1500

# The ECO round repairs the SIMD pick inputs to 30 ps past their budget of
# 795 ps. The top reads simd_op_ready on the views with about 14 ps less
# than the partition's own slack (top run 21f: -13.9 ps into u_part0 where
# the partition kept +16.5 ps), and its input hold at u_part0 (11.3 ps)
# leaves no room to move the partition's clock.
export ECO_INPUT_SETUP_PORTS = simd_pick[*] simd_op_ready
export ECO_INPUT_SETUP_DELAY = 825
# The round's setup repair leaves out rebuffering and buffer removal, which
# stopped a second round on partition run 13 (see flow/common/eco.tcl).
export ECO_SKIP_BUFFER_MOVES = 1
# and routes with the tree's non-default rules taken off (flow/common/eco.tcl)
export ECO_CLEAR_NDR = 1

# clock trunk nets: their global routes below the trunk layers are lifted
# before detailed routing, in the ECO round too
export TRUNK_CLOCKS = clk_core
export TRUNK_LAYERS = M5 M6
export TRUNK_PARTITIONS = 
export PRE_DETAIL_ROUTE_TCL = $(PART_COMMON_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PART_COMMON_DIR)/eco.tcl

# Repair after global routing is left to the ECO round on extracted wires:
# the incremental global route after that repair ran for over 50 minutes on
# the partition without finishing.
export SKIP_INCREMENTAL_REPAIR = 1
