# Flow targets, partition first, then the top

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8

# The flow's stages and this file's multi-target steps run one at a time, also under make -j (CI)
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  BITTERN_ROOT=$(CURDIR)
ORFS_PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk

FLOW_VARIANT ?= base
PART_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/bittern_part/$(FLOW_VARIANT)
TOP_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/$(FLOW_VARIANT)
PART_PLACED_ODB := $(PART_RESULTS)/3_6_place_repaired.odb
TOP_PLACED_ODB := $(TOP_RESULTS)/3_6_place_repaired.odb
TOP_SYNTH_V := $(TOP_RESULTS)/1_2_yosys.v

.PHONY: part-synth part-floorplan part-place part-repair part-check part-image part-abstract
.PHONY: part-cts part-grt part-route part-final part-eco part-route-image part-clock-report
.PHONY: top-synth top-floorplan top-place top-repair top-check top-image
.PHONY: top-cts top-grt top-route top-final top-eco top-eco2 top-part-gds top-supply-pins top-port-names top-clock-report top-route-image

# partition
part-synth:
	$(ORFS_PART) synth

part-floorplan: part-synth
	$(ORFS_PART) floorplan

part-place: part-floorplan
	$(ORFS_PART) place
	$(MAKE) -j1 --no-print-directory part-repair part-check

# setup repair on the placed block, with its own database
part-repair:
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repaired \
	  REPAIR_SDC=$(CURDIR)/sdc/bittern_part_flow.sdc

# constraints, macros and supplies of the placed block, one session a mode
part-check:
	$(foreach mode,func shift flow,$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check_$(mode) CHECK_LEVEL=part CHECK_MODE=$(mode) CHECK_ODB=$(PART_PLACED_ODB) &&) true

# The clock tree starts from the repaired placement, so it takes that database's place
part-cts:
	cp $(PART_RESULTS)/3_6_place_repaired.odb $(PART_RESULTS)/3_place.odb
	cp $(PART_RESULTS)/3_6_place_repaired.sdc $(PART_RESULTS)/3_place.sdc
	$(ORFS_PART) do-4_1_cts do-4_cts

# judge global route before detailed routing
part-grt:
	$(ORFS_PART) do-5_1_grt

part-route:
	$(ORFS_PART) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The stock gds target checks every stage's inputs by date and starts again from synthesis
# when a hook is newer, so the GDS is written by its do- step alone.
part-final:
	$(ORFS_PART) do-finish
	$(ORFS_PART) do-gds

# Timing ECO on the routed block, written as the fill stage of its own variant so that the
# final report and GDS steps run on it unchanged
PART_ECO_VARIANT ?= eco
PART_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bittern_part/$(PART_ECO_VARIANT)
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 20
ECO_CAP_MARGIN ?= 20
ECO_TIMING ?= 1
ECO_RESET_HOLDS ?= 0
ECO_MACRO_SLEW ?=
ECO_REROUTE_PIN_NETS ?= 0
ECO_BLOCK_OUTPUT_BUFFER ?=
ECO_MACRO_OUTPUT_CAP ?=
ECO_CLOCK_FANOUT ?=
ECO_ANTENNA_ROUNDS ?= 3
ECO_SETUP_ARGS ?=
ECO_CLOCK_DELAY ?=
ECO_UNDELAY ?=
ECO_GATE_UNDELAY ?=
ECO_CLOCK_GATE_BUFFER ?=
PART_ECO_SPEF ?=
TOP_ECO_SPEF ?=
ECO_ARGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_TIMING=$(ECO_TIMING) \
  ECO_RESET_HOLDS=$(ECO_RESET_HOLDS) ECO_MACRO_SLEW=$(ECO_MACRO_SLEW) \
  ECO_REROUTE_PIN_NETS=$(ECO_REROUTE_PIN_NETS) ECO_BLOCK_OUTPUT_BUFFER=$(ECO_BLOCK_OUTPUT_BUFFER) \
  ECO_MACRO_OUTPUT_CAP=$(ECO_MACRO_OUTPUT_CAP) \
  ECO_CLOCK_FANOUT=$(ECO_CLOCK_FANOUT) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" \
  ECO_CLOCK_DELAY='$(ECO_CLOCK_DELAY)' ECO_UNDELAY='$(ECO_UNDELAY)' ECO_GATE_UNDELAY='$(ECO_GATE_UNDELAY)' \
  ECO_CLOCK_GATE_BUFFER='$(ECO_CLOCK_GATE_BUFFER)'
# The partition's ECO times as sign-off's func mode at the slow corner, whose slack it then reads
# exactly (run P8, eco2); sign-off still found its hold met at the fast corner.
PART_ECO_SDC ?= $(CURDIR)/sdc/bittern_part_func.sdc
PART_ECO_CORNERS ?= slow
# a later round starts from an earlier round's result
PART_ECO_SOURCE ?= $(PART_RESULTS)/6_final.odb
part-eco:
	$(ORFS_PART) FLOW_VARIANT=$(PART_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_SOURCE=$(PART_ECO_SOURCE) ECO_SPEF_DIR=$(PART_ECO_SPEF) $(ECO_ARGS) \
	  ECO_SDC=$(PART_ECO_SDC) CORNERS="$(PART_ECO_CORNERS)"
	cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_ECO_RESULTS)/6_final.sdc
	$(ORFS_PART) FLOW_VARIANT=$(PART_ECO_VARIANT) do-6_report
	$(ORFS_PART) FLOW_VARIANT=$(PART_ECO_VARIANT) do-gds

# clock arrivals and slack of one stage, one corner a session, in the sign-off func mode
PART_REPORT_STAGE ?= 4_cts
part-clock-report:
	$(foreach corner,slow fast,$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(PART_REPORT_STAGE)_clocks_$(corner) REPORT_STAGE=$(PART_REPORT_STAGE) CORNERS=$(corner) \
	  REPORT_SDC=$(CURDIR)/sdc/bittern_part_func.sdc &&) true

# pictures of the placed blocks
part-image:
	IMAGE_ODB=$(PART_PLACED_ODB) IMAGE_BOXES=$(FLOW_WORK)/bittern_part_place.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_part_place.boxes $(FLOW_WORK)/bittern_part_place.png

part-route-image:
	IMAGE_ODB=$(PART_RESULTS)/6_final.odb IMAGE_BOXES=$(FLOW_WORK)/bittern_part_route.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_part_route.boxes $(FLOW_WORK)/bittern_part_route.png 1200

# Each timing view is written in a session of its own, because a session
# with both corners gives the fast view the slow clock-to-output.
# The views come from the routed block, or from PART_ABSTRACT_SOURCE, with sign-off's parasitics
# from PART_ABSTRACT_SPEF when it is given.
# PART_VIEW_VARIANT names the flow variant they are read from (eco after the timing ECO), and
# the views are copied to the base results, where the top reads them.
PART_ABSTRACT_SOURCE ?= 6_final
PART_VIEW_VARIANT ?= $(FLOW_VARIANT)
PART_ABSTRACT_SPEF ?=
PART_VIEW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/bittern_part/$(PART_VIEW_VARIANT)
part-abstract:
	$(foreach corner,slow fast typ,$(ORFS_PART) FLOW_VARIANT=$(PART_VIEW_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=$(PART_ABSTRACT_SOURCE)_abstract_$(corner) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) \
	  CORNERS=$(corner) ABSTRACT_SPEF_DIR=$(PART_ABSTRACT_SPEF) &&) true
	test "$(PART_VIEW_RESULTS)" = "$(PART_RESULTS)" || \
	  cp $(addprefix $(PART_VIEW_RESULTS)/bittern_part,.lef _slow.lib _fast.lib _typ.lib) $(PART_RESULTS)/

# top; its netlist needs no partition views, its database does
top-synth:
	$(ORFS_TOP) $(TOP_SYNTH_V)

# The top reads the partition's views from this work folder; make part-abstract writes them.
top-floorplan: top-synth
	@test -f $(PART_RESULTS)/bittern_part.lef -a -f $(PART_RESULTS)/bittern_part_slow.lib \
	  -a -f $(PART_RESULTS)/bittern_part_fast.lib || \
	  { echo "top-floorplan: no partition views in $(PART_RESULTS); run make part-abstract first"; exit 1; }
	$(ORFS_TOP) synth floorplan

top-place: top-floorplan
	$(ORFS_TOP) place
	$(MAKE) -j1 --no-print-directory top-repair top-check

top-repair:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repaired \
	  REPAIR_SDC=$(CURDIR)/sdc/bittern_top_flow.sdc

top-check:
	$(foreach mode,func shift flow,$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check_$(mode) CHECK_LEVEL=top CHECK_MODE=$(mode) CHECK_ODB=$(TOP_PLACED_ODB) &&) true

# the top's later stages, as the partition's
top-cts:
	cp $(TOP_RESULTS)/3_6_place_repaired.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_6_place_repaired.sdc $(TOP_RESULTS)/3_place.sdc
	$(ORFS_TOP) do-4_1_cts do-4_cts

top-grt:
	$(ORFS_TOP) do-5_1_grt

top-route:
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(ORFS_TOP) do-finish
	$(ORFS_TOP) do-gds

# The top's ECO times as the partition's, in sign-off's func mode at the slow corner (run T8)
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/$(TOP_ECO_VARIANT)
TOP_ECO_SDC ?= $(CURDIR)/sdc/bittern_top_func.sdc
TOP_ECO_CORNERS ?= slow
top-eco:
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_SOURCE=$(TOP_RESULTS)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_SPEF) $(ECO_ARGS) \
	  ECO_SDC=$(TOP_ECO_SDC) CORNERS="$(TOP_ECO_CORNERS)"
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

# Second round on the routed top ECO, from the sign-off parasitics of the first round's whole run
# (TOP_ECO2_SPEF): hold in the shift mode at the fast corner in a session of its own
# (eco_hold.tcl), then setup in the func mode at the slow corner, clock fanout and antennas, with
# every net that either session changed routed again (eco.tcl)
TOP_ECO2_VARIANT ?= eco2
TOP_ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/$(TOP_ECO2_VARIANT)
TOP_ECO2_SOURCE ?= $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/eco/6_final.odb
TOP_ECO2_SPEF ?=
TOP_ECO2_HOLD_SDC ?= $(CURDIR)/sdc/bittern_top_shift.sdc
ECO_SHIFT_HOLD_MARGIN ?= 0.06
top-eco2:
	@test -n "$(TOP_ECO2_SPEF)" || { echo "top-eco2: set TOP_ECO2_SPEF to the first round's sign-off parasitics"; exit 1; }
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_hold \
	  ECO_SOURCE=$(TOP_ECO2_SOURCE) ECO_SPEF_DIR=$(TOP_ECO2_SPEF) ECO_HOLD_SDC=$(TOP_ECO2_HOLD_SDC) \
	  ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) ECO_CLOCK_GATE_BUFFER='$(ECO_CLOCK_GATE_BUFFER)' CORNERS=fast
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO2_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_SOURCE=$(TOP_ECO2_RESULTS)/6_0_hold.odb ECO_BASELINE=$(TOP_ECO2_RESULTS)/6_0_hold_baseline.tcl \
	  ECO_SPEF_DIR=$(TOP_ECO2_SPEF) $(ECO_ARGS) ECO_SDC=$(TOP_ECO_SDC) CORNERS="$(TOP_ECO_CORNERS)"
	$(MAKE) -f $(CURDIR)/flow/flow.mk top-supply-pins TOP_PINS_VARIANT=$(TOP_ECO2_VARIANT)
	cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO2_RESULTS)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO2_VARIANT) do-6_report
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO2_VARIANT) do-gds

# The top's GDS again, with the partition's GDS of PART_GDS_VARIANT merged in, after a partition
# ECO that left its pins and views' boundary as they were
TOP_GDS_VARIANT ?= eco5
PART_GDS_VARIANT ?= eco
top-part-gds:
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_GDS_VARIANT) PART_GDS_VARIANT=$(PART_GDS_VARIANT) do-gds

# Supply pins on the straps over the partitions, on the fill stage of a top ECO variant; the
# floorplan of a new top makes them already (pdn_parts.tcl), so this changes nothing there
TOP_PINS_VARIANT ?= $(TOP_ECO2_VARIANT)
top-supply-pins:
	SUPPLY_PINS_ODB=$(FLOW_WORK)/results/ihp-sg13g2/bittern_top/$(TOP_PINS_VARIANT)/6_1_fill.odb \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/top/supply_pins.tcl

# Net names of a finished top database, after an ECO that moved ports onto new nets
TOP_NAMES_VARIANT ?= $(TOP_ECO_VARIANT)
top-port-names:
	NAMES_ODB=$(FLOW_WORK)/results/ihp-sg13g2/bittern_top/$(TOP_NAMES_VARIANT)/6_final.odb openroad -no_init -no_splash -exit $(CURDIR)/flow/common/port_net_names.tcl

TOP_REPORT_STAGE ?= 4_cts
top-clock-report:
	$(foreach corner,slow fast,$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_clocks_$(corner) REPORT_STAGE=$(TOP_REPORT_STAGE) CORNERS=$(corner) \
	  REPORT_SDC=$(CURDIR)/sdc/bittern_top_func.sdc &&) true

top-route-image:
	IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_BOXES=$(FLOW_WORK)/bittern_top_route.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_top_route.boxes $(FLOW_WORK)/bittern_top_route.png 900

top-image:
	IMAGE_ODB=$(TOP_PLACED_ODB) IMAGE_BOXES=$(FLOW_WORK)/bittern_top_place.boxes \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/image.tcl
	python3 $(CURDIR)/flow/common/image.py $(FLOW_WORK)/bittern_top_place.boxes $(FLOW_WORK)/bittern_top_place.png 900
