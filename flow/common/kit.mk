# Kit settings shared by both levels

export PLATFORM = ihp-sg13g2
export BITTERN_ROOT

# table SRAM views from the PDK
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# RTL, package first
BITTERN_RTL_DIR ?= $(BITTERN_ROOT)/rtl
BITTERN_RTL ?= $(BITTERN_RTL_DIR)/bittern_pkg.sv \
  $(filter-out $(BITTERN_RTL_DIR)/bittern_pkg.sv,$(sort $(wildcard $(BITTERN_RTL_DIR)/*.sv)))
export VERILOG_FILES = $(BITTERN_RTL)
export SYNTH_HDL_FRONTEND = slang

# both corners everywhere
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# typical corner, for the partition's third timing view
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# tracks and routing layers
export MAKE_TRACKS = $(BITTERN_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(BITTERN_ROOT)/flow/common/fastroute.tcl
export LAYER_PARASITICS_FILE = $(BITTERN_ROOT)/flow/common/parasitics.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement and repair
export GPL_TIMING_DRIVEN = 0
# Hold inside a partition reads a few ps worse in flat timing than alone, so repair with room.
export HOLD_SLACK_MARGIN = 0.05
export REPAIR_TNS_PERCENT = 20
export SKIP_REPORT_METRICS = 1

# clock tree within the cells' fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# clock gates beside the clock pin before the tree, gated branches delayed after it
# to the clk_s registers' mean arrival
export PRE_CTS_TCL = $(BITTERN_ROOT)/flow/common/gates.tcl
export GATE_CLOCK_PIN = clk_s
export BALANCE_BUFFER = sg13g2_buf_2
export BALANCE_TARGET = clk_s

# repair after the tree, with the port budgets read again from the tree's arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BITTERN_ROOT)/flow/common/cts_repair.tcl
export BITTERN_FLOW_SDC = $(SDC_FILE)

# clock rules off, more room at the SRAMs and antenna diodes at macro pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(BITTERN_ROOT)/flow/common/edge_diodes.tcl
export EDGE_DIODE_CELL = sg13g2_antennanp

# repair at global route in a hook of its own, with a full reroute if the incremental one fails,
# and antennas repaired once on the final routes
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BITTERN_ROOT)/flow/common/grt_repair.tcl

# nets apart from instance names before the wires are drawn
export PRE_DETAIL_ROUTE_TCL = $(BITTERN_ROOT)/flow/common/names.tcl

# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# supply pins of repair buffers
export POST_DETAIL_PLACE_TCL = $(BITTERN_ROOT)/flow/common/connect.tcl
