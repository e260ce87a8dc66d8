# Bittern top

export DESIGN_NAME = bittern_top
export DESIGN_NICKNAME = bittern_top

include $(BITTERN_ROOT)/flow/common/kit.mk

# The partition is a hardened block, read through its abstract once that exists.
# The SRAM views are read too, because the elaborator checks every module in the file list.
PART_ABSTRACT = $(WORK_HOME)/results/ihp-sg13g2/bittern_part/base
export SYNTH_BLACKBOXES = bittern_part
export SYNTH_CANONICALIZE_TCL = $(BITTERN_ROOT)/flow/top/canonicalize.tcl
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(wildcard $(PART_ABSTRACT)/bittern_part.lef)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
  $(wildcard $(PART_ABSTRACT)/bittern_part_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
  $(wildcard $(PART_ABSTRACT)/bittern_part_fast.lib)

# The area script of ABC maps the top's logic to 42,745 cells, buffers and ties aside, over the
# limit of 42,000; the default script gives 39,507 at the same placed slack (run T7).
export ABC_AREA = 0

# Synthesis reads no partition view, because a Liberty cell beside the black box clashes in the elaborator
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# The partition's layout, after its timing ECO, holds the SRAMs' as well
PART_GDS_VARIANT ?= eco
export ADDITIONAL_GDS = $(WORK_HOME)/results/ihp-sg13g2/bittern_part/$(PART_GDS_VARIANT)/6_final.gds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# constraints, with the scan controls left free
export SDC_FILE = $(BITTERN_ROOT)/sdc/bittern_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6000

# outline from the partitions and the top's own cells, then scan, pins and partitions
export CORE_UTILIZATION = 50
export TOP_CHANNEL = 40
export TOP_STRAP_PITCH = 75.6
export TOP_ADC_STRIP = 30
# The outline was frozen with the RTL at 4,818.72 x 2,475.90 um, which the die-area goal holds,
# with a north band of 343.98 um. The top's cells of run S13 (688,412 um2 besides the ADC
# interface) gave the band one row more, 347.76 um, and the die 11,948,900 um2 against the
# goal's 11,931,000, so the band stays at the frozen height: its cells with the fifth that the
# tree and repair add then fill 50.05% of it, against the 50% aimed at.
export TOP_BAND_HEIGHT_MAX = 343.98
export PRE_FLOORPLAN_TCL = $(BITTERN_ROOT)/flow/top/outline.tcl
export POST_FLOORPLAN_TCL = $(BITTERN_ROOT)/flow/top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BITTERN_ROOT)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(BITTERN_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(BITTERN_ROOT)/flow/top/pdn_parts.tcl

# placement
# Timing-driven global placement pulls the cluster's long paths together, which
# leaves the placement repair far less to do on this wide, shallow band.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1

# clock trunks, with every branch balanced to the partitions' mean register arrival behind
# their pin. The routed partition's views give its tree as 1.867 to 2.337 ns at the slow corner
# (run P8), and the branch targets their midpoint. The former 2.557 ns was measured behind an
# SDC driving cell that the top does not have.
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_STEP = 420
export PART_CLOCK_MEAN = 2.10
export PRE_CTS_TCL = $(BITTERN_ROOT)/flow/top/cts_trunks.tcl
export POST_CTS_TCL = $(BITTERN_ROOT)/flow/top/cts_balance.tcl

# The repair at global route put a 1.33 ns hold cell into the reset tree (run T5), as after the tree
export RESET_HOLDS_OUT = 1

# top scan chains 24 to 29 on clk_s and 30 on pclk
export SCAN_CHAIN_FIRST = 24
export SCAN_CHAIN_COUNT = 6
export SCAN_PCLK_CHAIN = 30
export POST_GLOBAL_PLACE_TCL = $(BITTERN_ROOT)/flow/common/stitch.tcl

# antenna diodes at the partitions' inputs and at the top's gates on their outputs
export EDGE_DIODE_MACROS = bittern_part
export EDGE_DIODE_OUTPUTS = 1
