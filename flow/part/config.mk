# Bittern partition

export DESIGN_NAME = bittern_part
export DESIGN_NICKNAME = bittern_part

include $(BITTERN_ROOT)/flow/common/kit.mk

# table SRAMs
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# constraints, with the scan controls left free
export SDC_FILE = $(BITTERN_ROOT)/sdc/bittern_part_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 6000

# outline from the netlist, then scan, pins and macros
export CORE_UTILIZATION = 52

# The core width is chosen so that four partitions and three channels come to about twice
# the top's height of partition, strip and band, and so that the partition with its margins
# plus a 40 um channel is 16 pitches of the TopMetal1 straps (1,209.6 um). The top then lays
# its straps exactly over the partitions' own. Each channel slice is about 146 um wide.
export PART_CORE_WIDTH = 1149.6

# The outline was frozen with the RTL at 1,169.76 x 2,022.30 um, which the die-area goal holds.
# The later baseline and table mends add about 0.5% of cells, which at 52% would add one row,
# so the core height stays at the frozen 1,999.62 um (52.0% on that netlist).
export PART_CORE_HEIGHT_MAX = 1999.62

export PRE_FLOORPLAN_TCL = $(BITTERN_ROOT)/flow/part/outline.tcl
export POST_FLOORPLAN_TCL = $(BITTERN_ROOT)/flow/part/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BITTERN_ROOT)/flow/part/macros.tcl
export PDN_TCL = $(BITTERN_ROOT)/flow/part/pdn.tcl

# placement, timing-driven: the same netlist placed at clk_s -1.076 ns after the placement
# repair without it (run P7) and -0.015 ns with it (run P8)
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# SRAM column: keep-out (x y) and the band of lookup logic under each SRAM
export PART_SRAM_WIDTH = 416.64
export MACRO_PLACE_HALO = 10 3.78
export PART_SRAM_BAND = 40

# scan chains stitched by location after global placement
export SCAN_CHAIN_COUNT = 6
export POST_GLOBAL_PLACE_TCL = $(BITTERN_ROOT)/flow/common/stitch.tcl

# antenna diodes at the SRAMs' inputs, whose nets the kit's deck made stricter found over the
# limit of 200 on two address or data pins of every partition (run S4, up to 256.6)
export EDGE_DIODE_MACROS = RM_IHPSG13_*
export EDGE_DIODE_OUTPUTS = 0
