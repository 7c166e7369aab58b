# Chaozhou-NCM block flow settings

export DESIGN_NAME = ncm
export DESIGN_NICKNAME = ncm
export PLATFORM = ihp-sg13g2

export NCM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export NCM_BUILD ?= $(NCM_ROOT)/build
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Revision
# The final revision starts from the base revision's floorplan: outline,
# rows, macros, pins, keep-outs and power grid come from its DEF, and only
# the supply connections of the new cells are made.
export NCM_REVISION ?= base
export NCM_NETLIST ?= $(NCM_BUILD)/synth/ncm.v

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(NCM_NETLIST)
export SDC_FILE = $(NCM_ROOT)/constraints/ncm.sdc
export NCM_SDC = $(NCM_ROOT)/constraints/ncm.sdc

# Macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Cells barred from repair
export DONT_USE_CELLS += sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# Floorplan
# The outline was derived from the scan-inserted base netlist's area at RTL
# freeze by scripts/utilization.py, and is held fixed from then on.
export NCM_UTILIZATION = 0.59
export NCM_ASPECT_RATIO = 4.5
export NCM_CORE_MARGIN = 10.08
export NCM_HALO = 2
export NCM_PAIR_GAP = 20
export NCM_CENTER_GAP = 10
export NCM_SIDE_CHANNEL = 40
export NCM_CENTER_CHANNEL = 80
export NCM_ROW_GAP = 4
export NCM_BAND_B_SHARE = 0.5

# Floorplan steps
export MAKE_TRACKS = $(NCM_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(NCM_ROOT)/flow/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
ifeq ($(NCM_REVISION),base)
include $(NCM_ROOT)/flow/outline.mk
export FOOTPRINT_TCL = $(NCM_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(NCM_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(NCM_ROOT)/flow/pdn.tcl
else
export FLOORPLAN_DEF = $(NCM_BUILD)/$(NCM_REVISION)/frozen/2_floorplan.def
export PRE_FLOORPLAN_TCL = $(NCM_ROOT)/flow/frozen_supply.tcl
export TAPCELL_TCL = $(NCM_ROOT)/flow/frozen_rows.tcl
export PDN_TCL = $(NCM_ROOT)/flow/supply.tcl
endif
export REMOVE_ABC_BUFFERS = 1

# Power grid
# Metal5 straps in the cell area sit midway between two rails: their offset
# is half a row and their pitch an even number of rows.
export NCM_PDN_M5_WIDTH = 2.0
export NCM_PDN_M5_PITCH = 75.6
export NCM_PDN_M5_OFFSET = 1.89
export NCM_PDN_TM1_WIDTH = 2.2
export NCM_PDN_TM1_PITCH = 75.6
export NCM_PDN_TM1_OFFSET = 13.6
export NCM_PDN_SRAM_WIDTH = 2.0
export NCM_PDN_SRAM_PITCH = 16.0
export NCM_PDN_SRAM_OFFSET = 3.0

# Scan
export POST_FLOORPLAN_TCL = $(NCM_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NCM_ROOT)/flow/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.65
export NCM_CENTER_DENSITY = 90
export PRE_GLOBAL_PLACE_TCL = $(NCM_ROOT)/flow/place_guidance.tcl
export PRE_DETAIL_PLACE_TCL = $(NCM_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(NCM_ROOT)/flow/place_report.tcl

# Spare cells
# The final revision carries clusters of spare gates for metal-only changes,
# built after the clock tree; the base revision keeps its 1.0 layout.
ifneq ($(NCM_REVISION),base)
export NCM_SPARES = 1
export NCM_SPARE_COLUMNS = 14
export NCM_SPARE_LINES = 2
export NCM_SPARE_EXTRA = 4
export NCM_SPARE_EXTRA_OFFSET = 40
endif

# The low-power revision and the speed grade pick each cluster's site within
# 80 um of its target by the placed density under it and the endpoint slack
# within 40 um of it.
ifneq ($(filter ncm_sinr_lp ncm_sinr_184,$(NCM_REVISION)),)
export NCM_SPARE_SITES = query
export NCM_SPARE_SEARCH = 80
export NCM_SPARE_HALO = 10
export NCM_SPARE_SLACK_REACH = 40
export NCM_SPARE_SLACK_FLOOR = 0.3
endif

# Clock tree
# CTS_ARGS replaces the stock flags, so the leaf fanout of 8 stands here too.
# The macros' lead is asked a little over the plan's 0.4 ns. With 0.46 and a
# skew bound of 0.15 ns the leads spread to 0.40 to 0.53 ns at the slow
# corner once routed; 0.42 and 0.12 ns keep them inside 0.3 to 0.5 ns.
# The low-power revision's read-data registers sit behind their wrapper's
# clock gate and come out later, so its macros are asked 0.38 ns.
ifeq ($(NCM_REVISION),ncm_sinr_lp)
export NCM_MACRO_CLOCK_LEAD = 0.38
else
export NCM_MACRO_CLOCK_LEAD = 0.42
endif
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.12 -latency_as_skew

# The speed grade's macros lead their read-data registers by 0.8 to 1.0 ns at
# the slow corner (doc/plan.rst, Speed grade). A lead built as skew would
# delay every flip-flop by it, so the tree is built balanced and each macro's
# clock gate then gets a branch of its own from a tree net that arrives early
# enough. A branch starts with a buffer, whose small input leaves the tree
# net's delay nearly as it was, and hauls the clock on inverters, whose
# stages take 0.07 to 0.09 ns at the slow corner where buffers of the same
# size took 0.13; the farthest gates lie over 2 mm from a net early enough.
# Each branch is then trimmed at its gate with buffers of about 0.1 ns and
# the size of its last stage. Taps sit on nets driven by cells of size 16,
# at most two on each, which made the tree's mean insertion 0.045 ns longer.
ifeq ($(NCM_REVISION),ncm_sinr_184)
export NCM_MACRO_CLOCK_LEAD = 0.0
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export NCM_MACRO_LEAD_TARGET = 0.9
export NCM_MACRO_LEAD_TOLERANCE = 0.1
export NCM_MACRO_LEAD_MARGIN = 0.05
export NCM_MACRO_LEAD_TAP_CELL = sg13g2_buf_8
export NCM_MACRO_LEAD_HAUL_CELL = sg13g2_inv_16
export NCM_MACRO_LEAD_TRIM_CELL = sg13g2_buf_2
export NCM_MACRO_LEAD_SIZES = 1 2 4 8 16
export NCM_MACRO_LEAD_STAGE_DELAY = 0.09
export NCM_MACRO_LEAD_STEP = 0.1
export NCM_MACRO_LEAD_SPACING = 500
export NCM_MACRO_LEAD_REACH = 100
export NCM_MACRO_LEAD_TAP_STRENGTH = 16
export NCM_MACRO_LEAD_TAP_BRANCHES = 2
export NCM_MACRO_LEAD_FANOUT = 8
export NCM_MACRO_LEAD_CAP_SCALE = 1.12
export NCM_CLOCK_LEAD = 0.9
export NCM_CLOCK_LEAD_TOLERANCE = 0.1
endif
export PRE_CTS_TCL = $(NCM_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NCM_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export NCM_CLOCK_CHAIN_CELL = sg13g2_buf_4
export NCM_CLOCK_CHAIN_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Wire parasitics for repair and extraction
export LAYER_PARASITICS_FILE = $(NCM_ROOT)/flow/parasitics.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(NCM_ROOT)/flow/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(NCM_ROOT)/flow/post_detail_route.tcl
ifeq ($(NCM_REVISION),base)
export NCM_ROUTED_HOLD_MARGIN = 0.05
else
# Sign-off's fast corner takes 0.88 times the capacitance that the routed
# repair extracts with, which leaves hold paths about 19 ps worse than seen.
export NCM_ROUTED_HOLD_MARGIN = 0.07
endif

# The low-power revision's lane control has weak drivers on long wires that
# missed setup at sign-off by 5 ps where the repair, on nominal wires, saw
# 0.3 ns to spare. Its repair takes the slow corner's capacitance, and the
# fast corner then sits 24% under it, so the hold margin grows by 0.02 ns.
# The speed grade repairs the same way.
ifneq ($(filter ncm_sinr_lp ncm_sinr_184,$(NCM_REVISION)),)
export NCM_ROUTED_CAP_SCALE = 1.12
export NCM_ROUTED_HOLD_MARGIN = 0.09
endif

# Early clock leaves on routed wires
# The low-power revision's routed tree put a leaf of five flip-flops 0.16 ns
# ahead of the mean at the slow corner, where the tree stage's estimates saw
# 0.05, and its AXI chain, trimmed on nominal wires, came out 0.108 ns short.
# Both are trimmed on routed wires at the slow corner's capacitance. The
# speed grade's early leaves spread from 0.18 to 0.10 ns ahead of a mean that
# lies 0.106 ns under its latest flip-flop, so its leaves are trimmed from
# 0.07 ns ahead; its chain already keeps the AXI clock in step. The trim reads
# a stage's new net as bare pins until it is routed, and sg13g2_buf_1 stages
# on four to eight flip-flops came out at 0.23 ns of slew at the slow corner,
# so the smallest cell is left out.
ifeq ($(NCM_REVISION),ncm_sinr_lp)
export NCM_CLOCK_TRIM_CAP_SCALE = 1.12
export NCM_CLOCK_LEAF_EARLY = 0.1
endif
ifeq ($(NCM_REVISION),ncm_sinr_184)
export NCM_CLOCK_LEAF_EARLY = 0.07
endif
export NCM_CLOCK_LEAF_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Antennas
# The stock repair after global routing keeps no margin; the hook repairs
# with one instead, and the router repairs what is left.
export SKIP_ANTENNA_REPAIR = 1
export NCM_ANTENNA_MARGIN = 30

# Fill without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Run
# The stock metric reports are left out: flow/place_report.tcl times the
# placement, and the clock tree's repair reports its own slack.
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
