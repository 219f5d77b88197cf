export DESIGN_NAME = ifu
export DESIGN_NICKNAME = ifu
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/ifu
export TOP_COMMON_DIR = $(PROJECT_ROOT)/flow/common
export TOP_PIN_DIR = $(PROJECT_ROOT)/flow/pins
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/ifu.sdc
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# sources, in the order of the design description; ifu_part is a black box
# here because its Liberty is among ADDITIONAL_LIBS
TOP_DESIGN_JSON = $(PROJECT_ROOT)/designs/ifu.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON)))
export SDC_FILE = $(TOP_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# hardened partition: LEF and one Liberty a corner from its own flow
export PART_VIEWS ?= $(PROJECT_ROOT)/build/ifu_part/results/asap7/ifu_part/base
export PART_LEF = $(PART_VIEWS)/ifu_part.lef
PART_SLOW_LIB = $(wildcard $(PART_VIEWS)/ifu_part_slow.lib)
PART_FAST_LIB = $(wildcard $(PART_VIEWS)/ifu_part_fast.lib)

# In a clean checkout the partition has no views yet, so synthesis keeps
# ifu_part as a black box for the early check.
ifeq ($(PART_SLOW_LIB),)
export SYNTH_BLACKBOXES = ifu_part
endif

# cache SRAMs, with typical-only views at both corners
TOP_SRAMS = fakeram_256x128 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_LEF_DIR)/$(sram).lef) $(wildcard $(PART_LEF))
# the partition's RTL among the sources names its own SRAMs, so synthesis
# needs their Liberty too
PART_SRAMS = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LIBS = $(foreach sram,$(TOP_SRAMS) $(PART_SRAMS),$(PLATFORM_LIB_DIR)/$(sram).lib) \
  $(PART_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*
# the partition's own layout goes into the top's GDS
export ADDITIONAL_GDS = $(wildcard $(PART_VIEWS)/6_final.gds)

# corners: WC for synthesis, SS for setup and FF for hold
export CORNER = WC
export CORNERS = slow fast
TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_LIB_DIR)/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PART_FAST_LIB)

# synthesis, as in the partition; RVT stays in for the clock-gate cell
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan, sized from the partition's LEF
ifneq ($(wildcard $(PART_LEF)),)
export DIE_AREA := $(shell python3 $(TOP_FLOW_DIR)/floorplan.py --partition-lef $(PART_LEF) --die)
export CORE_AREA := $(shell python3 $(TOP_FLOW_DIR)/floorplan.py --partition-lef $(PART_LEF) --core)
endif
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/post_tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_stack.tcl

# routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# placement; the top is sparse, so a high target density keeps each cone
# near its pins rather than spread over the die
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export TNS_END_PERCENT = 100

# clock tree: the top's groups are balanced to the partitions' registers,
# and timing is repaired after that in POST_CTS_TCL
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
# a second balancing round for groups that read early once the first
# round's chains are placed
export CLOCK_BALANCE_ROUNDS = 2
# The top's sinks are sparse over a wide die: small leaf clusters and
# buffers every 80 um keep its leaf nets short. The tree builder takes the
# partitions' insertion from their views and delays the top's own tree to
# match, and the post-tree balancing evens out the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 80 -sink_clustering_max_diameter 30 -sink_clustering_size 12
# Slew is repaired to 80% of the 0.32 ns limit before routing: top run 14
# missed it after routing on 31 pins at SS, worst 0.585 ns at a return
# register clock gate enable.
export SLEW_MARGIN = 20

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export PART_SLOW_LIB_FILE = $(PART_SLOW_LIB)
export HOLD_SLACK_MARGIN = 8

# Setup is repaired after the tree to 59 ps (5% of the period) on placement
# parasitics, because the hit-to-return path that met by 0.2 ps there lost
# 120 ps in routing (top run 11), and the issue logic's paths read 170 ps
# worse at global routing (top trial 14). The ECO round repairs to zero.
export SETUP_SLACK_MARGIN = 59

# routing keeps the padding
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export SKIP_REPORT_METRICS = 1

# the ECO round on the routed database, which reads the constraints again
# on the extracted wires
export ECO_SDC_FILE = $(TOP_SDC_FILE)
# The top's round may change up to 1,500 nets. Its hold misses after routing
# are scan paths between the park queues, whose trunk nets detour on M6 and
# M7 around the cache's congested middle in global routing (top run 14: one
# 60 um detour, 95 ps of skew at FF, 248 endpoints), and each takes a buffer.
# Top run 22, the first round from a new build on partition run 14's views
# (hold -32.9 ps and 30 slew pins before it), changed 1,586 nets with its
# SRAM stages and 27 registers moved to nearer leaves, and stopped at 1,500.
export ECO_MAX_NETS = 2000
# The round's margins (the round's defaults are 10 ps setup, 5 ps hold): in
# top run 17 its repair reached +5.7 ps of setup before it routed again and
# sign-off read -4.5 ps after (a fill-line path into a data SRAM's ce_in),
# and its own timing read 5.3 ps more hold than sign-off (-1.9 ps at FF on
# an L2 return input).
export ECO_SETUP_MARGIN ?= 20
# Flat timing read 6 ps less hold than the views on the return buses into
# the partitions (top run 18 with partition run 12: -3.3 ps at FF on 18
# endpoints, where sign-off read +3.1 ps at worst), but a round at 12 ps
# added 267 hold buffers and changed 3,137 nets, over the round's limit
# (top run 19), so the round stays at 8.
export ECO_HOLD_MARGIN ?= 8
# The round's slew repair keeps 15% below the limit: top run 18's round
# repaired to the limit on placement estimates, and sign-off read 5 pins
# over at SS after it, up to 0.376 ns at the input of a buffer that the
# round had placed and on 116 um nets from BUFx3 cells. On its final
# database 143 pins were over 0.272 ns at SS.
export ECO_SLEW_MARGIN ?= 15
# The data and tag SRAMs take a useful-skew stage at their clock whatever
# their input hold, which the round's hold repair mends at their data pins.
export ECO_HOLD_REPAIRED_MACROS = fakeram_256x128 fakeram7_256x34
# On leaf clock nets whose farthest register lies over 70 um from the
# buffer, the registers beyond 35 um move to the nearest leaf of their group:
# top run 21's g_fill[0] leaf reached 91.9 um and its three far registers saw
# 71.3 ps of clock slew at TT (limit 60). Only that leaf and one of g_fill[1]
# (86.9 um) reach so far.
export ECO_CLOCK_LEAF_REACH = 70

# The SIMD inputs reach the partitions' pins from the top's ports with no
# register between. In top run 23 the round's repair_timing left
# u_part1/simd_op_ready at -10.2 ps of hold (and 40 pick and redirect pins
# of u_part0 and u_part1 under zero) through three rounds, with 44 ps of
# setup slack at SS there; the round now delays those pins one buffer a pass
# while their setup slack stays above its own margin (flow/common/port_hold.tcl).
export ECO_PORT_HOLD_INPUTS = simd*_pick[*] simd*_op_ready simd*_redirect_valid simd*_redirect_wave[*]
# Each buffer must leave the pin 5 ps of setup slack once it is in, or it
# becomes the next, faster cell of the list, or is taken out again after the
# last; the buffers and their drivers are then held through the round's
# timing repair. In top run 23's fourth round that repair, to its 20 ps setup
# margin, made u_part1/simd_op_ready's BUFx2 in LVT a BUFx6f in SLVT, and
# sign-off read -1.5 ps of hold there with +16.6 ps of setup. Pins from 10 ps
# of setup slack up get a try. The list runs from the most delay at FF to the
# least cost at SS: with 5 fF at their output the Liberty tables give
# 16.7/32.4 ps (BUFx2 LVT, FF/SS), 14.8/26.9 (BUFx2 SLVT), 12.7/23.1 (BUFx3
# SLVT), 11.7/21.2 (BUFx4f SLVT) and 10.5/19.0 (BUFx6f SLVT).
export ECO_PORT_HOLD_SETUP_FLOOR = 10
export ECO_PORT_HOLD_SETUP_KEEP = 5
export ECO_PORT_HOLD_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# The trunk trial (TOP_TRUNK_TRIAL=1): the strip buffers above the strip's
# straps with no tree below them (flow/ifu/clock_trunk.tcl), each clock
# gate's tree root beside its gate and trunk cells out of the strap rows
# (flow/ifu/post_cts.tcl), and the split ECO round below. Off in the flow of
# record (top run 26); on, top run 29 missed clock slew at TT (README).
export TOP_TRUNK_TRIAL ?=
ifneq ($(TOP_TRUNK_TRIAL),)
# The route stage's round runs the port-hold step and leaves timing repair to
# the later rounds, which run no port-hold step (flow/common/eco.tcl): the
# trial's route-stage round crashed in repair_timing after the step (trial
# 27t, STA-2300).
export ECO_PORT_HOLD_SPLIT = 1
endif
export PORT_HOLD_BLOCK_MASTERS = ifu_part

# clock trunk nets: their global routes below the trunk layers are lifted
# before detailed routing, in the ECO round too
export TRUNK_CLOCKS = clk_core clk_ring
export TRUNK_LAYERS = M6 M7
export TRUNK_PARTITIONS = ifu_part
# layers on which the trunk's own nets are drawn wide; none until a trial
# routes them clean (see flow/ifu/clock_trunk.tcl)
export TRUNK_NDR_LAYERS ?=
export PRE_DETAIL_ROUTE_TCL = $(TOP_COMMON_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_COMMON_DIR)/eco.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# Repair after global routing is left to the ECO round on extracted wires:
# the incremental global route after that repair ran for over 50 minutes on
# the partition without finishing.
export SKIP_INCREMENTAL_REPAIR = 1
