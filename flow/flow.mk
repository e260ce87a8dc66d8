# Flow targets, partition first, then the top

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  BITTERN_ROOT=$(CURDIR)
ORFS_PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk

PART_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/bittern_part/base
TOP_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/base
PART_PLACED_ODB := $(PART_RESULTS)/3_place.odb
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v

.PHONY: part-synth part-floorplan part-place part-check part-image part-abstract
.PHONY: top-synth top-floorplan top-place top-check top-image

# partition
part-synth:
	$(ORFS_PART) synth

part-floorplan: part-synth
	$(ORFS_PART) floorplan

part-place: part-floorplan
	$(ORFS_PART) place
	$(MAKE) --no-print-directory part-check

# constraints, macros and supplies of the placed block, one session a mode
part-check:
	$(foreach mode,func shift flow,$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check_$(mode) CHECK_LEVEL=part CHECK_MODE=$(mode) CHECK_ODB=$(PART_PLACED_ODB) &&) true

# pictures of the placed blocks
part-image:
	IMAGE_ODB=$(PART_PLACED_ODB) IMAGE_BOXES=$(FLOW_WORK)/bittern_part_place.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_part_place.boxes $(FLOW_WORK)/bittern_part_place.png

# Each timing view is written in a session of its own, because a session
# with both corners gives the fast view the slow clock-to-output.
part-abstract: part-place
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_slow \
	  ABSTRACT_SOURCE=3_place CORNERS=slow
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_fast \
	  ABSTRACT_SOURCE=3_place CORNERS=fast

# top; its netlist needs no partition views, its database does
top-synth:
	$(ORFS_TOP) $(TOP_SYNTH_V)

top-floorplan: top-synth part-abstract
	$(ORFS_TOP) synth floorplan

top-place: top-floorplan
	$(ORFS_TOP) place
	$(MAKE) --no-print-directory top-check

top-check:
	$(foreach mode,func shift flow,$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check_$(mode) CHECK_LEVEL=top CHECK_MODE=$(mode) CHECK_ODB=$(TOP_PLACED_ODB) &&) true

top-image:
	IMAGE_ODB=$(TOP_PLACED_ODB) IMAGE_BOXES=$(FLOW_WORK)/bittern_top_place.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_top_place.boxes $(FLOW_WORK)/bittern_top_place.png 900
