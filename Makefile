# Bittern-CFD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all help vectors sim ci ci-function ci-flow ci-early ci-floorplan signoff clean
.PHONY: checks check-clocks check-reset-x check-fill-lead check-antenna check-scan-part check-scan-top flat-timing ir-sum handoff

all: help

help:
	@echo "make vectors      regenerate the bench vectors in tests/cases from the model"
	@echo "make sim          run every bench run on the RTL (Verilator)"
	@echo "make ci           what CI runs: sign-off function checks, the partition through placement, early checks"
	@echo "make part-place   partition through placement and its repair; flow/flow.mk has every stage"
	@echo "make top-place    top through placement; needs the routed partition's views"
	@echo "make checks       own checks: clock spacing, reset X, scan flush of both levels"
	@echo "make signoff      both levels to GDS, the sign-off command on each, flat timing and the own checks"

build:
	mkdir -p build

# model and bench
vectors:
	$(PYTHON) model/make_cases.py

sim: | build
	tb/run_bench.sh

include flow/flow.mk

# own checks beside the sign-off command
checks: check-clocks check-reset-x check-fill-lead check-scan-part check-scan-top

check-clocks:
	scripts/check_clock_spacing.sh

check-reset-x:
	scripts/check_reset_x.sh

check-fill-lead:
	scripts/check_fill_lead.sh

# The kit's antenna deck, made stricter at run time, on the top's final GDS with the partitions
# merged: a diffusion counts only where it joins below the layer judged, which the partition
# edges need (the sign-off command runs the deck as the kit ships it)
TOP_FINAL_GDS = $(FLOW_WORK)/results/ihp-sg13g2/bittern_top/eco5/6_final.gds
check-antenna:
	scripts/check_antenna.sh $(TOP_FINAL_GDS) bittern_top build/antenna

check-scan-part: part-place
	scripts/check_scan.sh part

check-scan-top: top-place
	scripts/check_scan.sh top

# hand-off views of the routed block; scripts/handoff.sh names every source
handoff:
	scripts/handoff.sh

# timing risk reports of the signed-off block; scripts/risk_checks.sh names every source
.PHONY: risks
risks:
	scripts/risk_checks.sh

# Bench runs beyond the twelve that the sign-off bench allows: the SRAM watch, which binds into
# the design, the baseline runs and the APB accesses that meet presetn
EXTRA_RUNS = table_reset baseline_step baseline_undershoot baseline_arming baseline_bound apb_presetn

# continuous integration
ci: ci-function ci-flow ci-early ci-floorplan

ci-function: | build
	scripts/check_fill_lead.sh
	BENCH_BUILD=build/bench_extra tb/run_bench.sh $(EXTRA_RUNS)
	$(SIGNOFF) run signoff/bittern_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_part_function
	$(SIGNOFF) run signoff/bittern_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function

ci-flow: part-place

ci-early: part-place top-synth
	$(SIGNOFF) run signoff/bittern_part.toml --early $(PART_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/ci_part_early
	$(SIGNOFF) run signoff/bittern_top.toml --early $(TOP_SYNTH_V) -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

ci-floorplan: part-place
	$(PYTHON) scripts/check_floorplan.py --level part

# every level to GDS, then the sign-off command and own checks
# The partition is routed, its sign-off parasitics are extracted, it is repaired by the timing ECO
# on those, the ECO's parasitics are extracted again, and its second ECO repairs it on those. The
# second ECO's parasitics give the views that the top's flow and every top round read, the same
# views that judge the top. The partition's whole run goes beside the top's rounds; the
# partition's GDS at the top and everything after wait for both.
PART_SPEF_RUN = build/signoff/bittern_part_routed
# SRAM data pins slower than 0.45 ns get a stronger driver, below the slow-corner limit of
# 0.595 ns, and setup is repaired to 0.10 ns, because the flow's extraction read 0.05 ns
# better than sign-off's after the P8 ECO
PART_ECO_MACRO_SLEW = 0.45
# SRAM outputs loaded with more than 54 fF (85% of the pin's 64 fF at the slow corner) get a
# buffer beside the pin, since no repair buffers a net that an SRAM drives (run S6: 71.8 fF)
PART_ECO_MACRO_OUTPUT_CAP = 0.054
PART_ECO_SETUP_MARGIN = 0.10
TOP_SPEF_RUN = build/signoff/bittern_top_routed
TOP_ECO_SETUP_MARGIN = 0.10
# partition outputs whose top net reaches over 200 um get a buffer beside the pin (run T8)
TOP_ECO_BLOCK_OUTPUT_BUFFER = 200
# The second top round starts from the first round's sign-off parasitics, on which its setup and
# shift hold are read as sign-off reads them (run T8, eco2): shift hold is repaired to 0.06 ns at
# the fast corner, clock buffers are split to the fanout limit of 8, and antennas get six rounds.
TOP_ECO1_SPEF_RUN = build/signoff/bittern_top_eco_routed
TOP_ECO2_ARGS = ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SHIFT_HOLD_MARGIN=0.06 ECO_REROUTE_PIN_NETS=1 \
  ECO_CLOCK_FANOUT=8 ECO_ANTENNA_ROUNDS=6
# The third round repeats the second on its sign-off parasitics. Setup is repaired to 0.15 ns,
# since the second round's own extraction read +0.10 ns where sign-off read -0.067 ns, and the
# nets at ports and partition pins keep their wires, so that their sign-off parasitics hold.
TOP_ECO2_SPEF_RUN = build/signoff/bittern_top_eco2_routed
TOP_ECO3_ARGS = ECO_SETUP_MARGIN=0.15 ECO_SHIFT_HOLD_MARGIN=0.06 ECO_REROUTE_PIN_NETS=0 \
  ECO_CLOCK_FANOUT=8 ECO_ANTENNA_ROUNDS=6
# The fourth round resizes only, since a resized cell keeps its nets' sign-off parasitics, and
# delays the clock of the one register that resizing cannot close. On run S15's third round,
# read with sign-off's parasitics at the slow corner, u_cluster/g_unit[2].u_unit/u_divider/
# bits[4][1] to kept had -0.380 ns over 5.7 ns of logic whose cells are at their largest sizes,
# launched from a north-band leaf 0.33 ns later than kept's; resizing with buffers or pin swaps
# cannot run in these sessions (flow/common/eco.tcl). An sg13g2_dlygate4sd2_1 in front of
# kept's clock pin (0.28 ns at the slow corner) and the round's resizing left -0.013 ns, which
# the fifth round's resizing closes (+0.037 ns in run S15's whole run). kept launches with 0.745 ns
# of setup to spare and had 0.163 ns of hold at D (fast). The larger sg13g2_dlygate4sd3_1 would
# put kept more than 0.5 ns after u_fcmd/clear[2], which sends it data from clk_q (0.631 ns in
# a timing session with that delay), since clear[2] also feeds g_unit[2] registers that sit
# 0.3 ns earlier on the same tree.
TOP_ECO3_SPEF_RUN = build/signoff/bittern_top_eco3_routed
TOP_ECO4_ARGS = ECO_SETUP_MARGIN=0.10 ECO_SHIFT_HOLD_MARGIN=0.06 ECO_REROUTE_PIN_NETS=0 \
  ECO_CLOCK_FANOUT=8 ECO_ANTENNA_ROUNDS=6 ECO_SETUP_ARGS="-sequence sizeup,sizedown -skip_pin_swap" \
  ECO_CLOCK_DELAY='u_cluster/g_unit?2?.u_unit/kept?_DFF_PN0_ sg13g2_dlygate4sd2_1'
# The fifth round sets the clock branches against the flat limits (0.6 ns within a clock, 0.5 ns
# between clk_s and a divided clock at registers that exchange data, scripts/flat_timing.sh),
# as read on run S15's fourth round with sign-off's parasitics at the slow corner, and resizes
# as the fourth.
# - Two chain buffers come out in front of the south strip's root: u_adc_if's registers sat at
#   3.94 ns against 3.33 ns for the earliest clk_s register (0.61 ns with one out).
# - Two come out in front of the partitions' root: clk_h in u_part2/u_results launched 0.665 ns
#   after the early clk_s arrival at u_cluster/g_unit[2].u_capture, which shares no tree with it.
# - The clk_q gate's sg13g2_slgcp_1 drives the 1.0 mm wire to its tree's root, a slow edge that
#   the tree stage balanced; a chain of sg13g2_dlygate4sd2_1, sg13g2_buf_1 and sg13g2_buf_2 after
#   the gate drives it instead and keeps clk_q where the tree stage put it. With only an
#   sg13g2_buf_1 and an sg13g2_buf_2 clk_q came 0.25 ns early (0.567 ns from u_cluster/frame_hold
#   to trig_frame); with the delay gate and the sg13g2_buf_2 alone u_fcmd/clear[2] sat 0.539 ns
#   before kept (trial eco5t2).
# - u_fcmd/clear[2] gets an sg13g2_buf_2 in front of its clock pin, which puts it between kept
#   (late by its delay) and the other g_unit[2] registers it feeds (early): 0.394 and 0.453 ns in
#   run S15's flat timing; an sg13g2_dlygate4sd1_1 there put it 0.519 ns after
#   g_unit[2].u_unit/e_valid[3] (trial eco5t1).
# Without per-register buffers the u_fcmd clock pins read at most 107 ps of slew at the typical
# corner on the fourth round (limit 150 ps). The per-register buffers of run S13's fifth round
# (a27fef5: u_config/response_data[30] and five u_fcmd registers) are not set here: on S15's
# layout they left u_fcmd/capture1[0], on the same tree net, at 279.7 ps of slew (first pass,
# step 20).
TOP_ECO4_SPEF_RUN = build/signoff/bittern_top_eco4_routed
TOP_ECO5_ARGS = ECO_SETUP_MARGIN=0.10 ECO_SHIFT_HOLD_MARGIN=0.06 ECO_REROUTE_PIN_NETS=0 \
  ECO_CLOCK_FANOUT=8 ECO_ANTENNA_ROUNDS=6 ECO_SETUP_ARGS="-sequence sizeup,sizedown -skip_pin_swap" \
  ECO_UNDELAY='south 2 parts 2' ECO_CLOCK_DELAY='u_fcmd/clear?2??_DFF_PN0_ sg13g2_buf_2' \
  ECO_CLOCK_GATE_BUFFER='u_phase/u_gate_q/u_gate sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_2'
# The partition's second ECO takes balance buffers out in front of four clk_h gates, whose
# branches sat late on sign-off's parasitics: flat on T8 eco5 with P10, the skew from
# g_lookup[3]'s registers to the queues' was 0.529 ns against 0.5 (flow/common/eco.tcl,
# ECO_GATE_UNDELAY). It starts from the first ECO's sign-off parasitics and, with the buffers
# out, repairs setup and hold on them as the first ECO does: run S10 (mended RTL) read -0.043 ns
# of setup at the slow corner after this ECO without a repair (g_queue[7].u_queue/chosen[1] to
# u_results/res_time[73]), where runs before it had kept 0.12 ns. It also gives the SRAM inputs
# over PART_ECO_MACRO_SLEW their drivers again, since run S11 read A_DIN[2] of two SRAMs at 0.62 ns
# against 0.595 after this ECO without it. Its views, written from its own sign-off parasitics
# (PART_ECO2_SPEF_RUN), are the ones that the top's flow, its five rounds and its whole run read,
# since the partition's clock latency in them sets the top's tree.
# Run S9 leaves g_gate[12]'s branch whole (three gates in place of four): with its buffer out,
# the flat skew from clk_h in u_part1/u_results (on that branch) to clk_s in
# u_cluster/g_unit[2].u_capture read 0.600 ns, and 0.505 ns with the top's partition chain whole.
# A timing session on S9's final netlists and parasitics with that buffer's delay put back in
# every partition read 0.412 ns for that pair at the slow corner, 0.438 ns for the worst pair
# across clocks, 0.387 ns for the worst from clk_s to clk_h, and setup and hold of +0.092 and
# +0.057 ns (fast); the branch is then as the first ECO, whose slack the second ECO keeps.
PART_FINAL_VARIANT = eco2
PART_ECO_SPEF_RUN = build/signoff/bittern_part_eco_routed
PART_ECO2_SPEF_RUN = build/signoff/bittern_part_eco2_routed
PART_ECO2_ARGS = ECO_TIMING=1 ECO_SETUP_MARGIN=$(PART_ECO_SETUP_MARGIN) ECO_GATE_UNDELAY='11 2 10 1 3 1' \
  ECO_REROUTE_PIN_NETS=0 ECO_MACRO_OUTPUT_CAP=$(PART_ECO_MACRO_OUTPUT_CAP) ECO_MACRO_SLEW=$(PART_ECO_MACRO_SLEW)
SIGNOFF_MISSES = build/signoff/misses.txt
# The whole runs of both levels (steps 18 and 20) judge the release bars, under which nothing may
# stand in signoff/pending, so that a passing make signoff is a release build. SIGNOFF_BARS= runs
# them with the plain bars, which pass a check listed as pending as SIGNOFF OPEN. Each level can be
# given its own (PART_SIGNOFF_BARS, TOP_SIGNOFF_BARS).
SIGNOFF_BARS ?= --release
PART_SIGNOFF_BARS ?= $(SIGNOFF_BARS)
TOP_SIGNOFF_BARS ?= $(SIGNOFF_BARS)

# make signoff runs for hours, so it runs in steps that each leave a stamp in
# STAMPS, and a later make signoff keeps a stamped step whose inputs are unchanged. The stamp holds
# the SHA-256 of every file the step reads (the paths given to it), of its expanded command, of
# the tools' versions and of the core counts (scripts/signoff_stamp.sh). A step whose inputs
# differ runs again and prints which changed, and so does every step that depends on it: those
# whose names sort after its own, except that the top's steps (06 to 16) leave the partition's
# whole run (18) alone, and that steps 20 to 29 clear only the steps listed as reading what
# they write (dependents_NAME below). A run resumed from its stamps is so a run at one set of inputs.
# SIGNOFF_FROM=NAME clears the stamps from step NAME on; make clean clears them all. The stamp of
# a judged step holds "pass" or its miss, and a kept miss is noted again.
STAMPS = build/signoff/stamps
STEP_INPUTS = build/signoff/step_inputs
STEP_SETTINGS = FLOW_CORES=$(FLOW_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
stamp = STAMPS=$(STAMPS) STEP_INPUTS=$(STEP_INPUTS) STEP_SETTINGS='$(STEP_SETTINGS)' scripts/signoff_stamp.sh

# inputs of each kind of step; the partition's flow reads only the RTL files that
# designs/bittern_part.json lists for its netlist, not the top's
PART_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/bittern_part.json"))["files"]))')
PART_FLOW_INPUTS = $(PART_RTL) designs sdc flow/flow.mk flow/common flow/part
TOP_FLOW_INPUTS = rtl designs sdc flow/flow.mk flow/common flow/top
# the bench's cases only, so that an own check's bad inputs beside them rerun no sign-off step
BENCH_CASES = $(wildcard tests/cases/*.apb tests/cases/*.cyc tests/cases/*.frm tests/cases/*.fig) \
  tests/cases/dividers4 tests/cases/ir_sum
# record=NAME stands for NAME's rows of runs/signoff.csv, which its record check reads, so that
# recording one level's figures reruns that level's whole run alone
PART_SIGNOFF_INPUTS = signoff/bittern_part.toml signoff/bittern_part.limits.toml pending record=bittern_part \
  rtl designs sdc tb $(BENCH_CASES)
TOP_SIGNOFF_INPUTS = signoff/bittern_top.toml signoff/bittern_top.limits.toml pending record=bittern_top \
  rtl designs sdc tb $(BENCH_CASES)
# A parasitics step runs the sign-off command's parasitics check alone, which reads neither the
# recorded figures, the bench nor the pending rows of other checks, so that a new runs/signoff.csv
# or a pending row of another check reruns the whole runs (steps 18 and 20) and what follows them,
# and keeps the flow's steps
PART_PARASITICS_INPUTS = signoff/bittern_part.toml signoff/bittern_part.limits.toml pending=parasitics \
  $(PART_RTL) designs sdc
TOP_PARASITICS_INPUTS = signoff/bittern_top.toml signoff/bittern_top.limits.toml pending=parasitics \
  rtl designs sdc
OWN_CHECK_INPUTS = scripts tests tb rtl designs sdc flow

# Named through a variable of its own, so that make -n prints the steps without running them; the
# signoff target calls its four groups through $(MAKE), so that make -n enters them.
STEP_MAKE = $(MAKE) -j1 --no-print-directory
SIGNOFF_FROM ?=
SIGNOFF_PART_BRANCH = 18_
branch_kept = $(if $(filter 06_% 07_% 08_% 09_% 10_% 11_% 12_% 13_% 14_% 15_% 16_%,$(1)),$(SIGNOFF_PART_BRANCH))
clear_later = for later in $(STAMPS)/*; do name=$$(basename "$$later"); \
  case "$$name" in $(if $(call branch_kept,$(1)),$(subst $(space),|,$(addsuffix *,$(call branch_kept,$(1)))),"")) continue;; esac; \
  if [[ -f "$$later" && "$$name" > "$(1)" ]]; then rm -f "$$later"; fi; done
# The steps from 20 on name the steps that read what they write (dependents_NAME), so that they
# can run side by side and a rerun of one clears only its readers' stamps: 21 reads the whole
# runs' netlists and parasitics, 22 their reports, 27 their parasitics and 21's skew, 29 both
# runs and 21's results; 22 to 30 write nothing that a step reads.
dependents_20_top_signoff = 21_ 22_ 27_ 29_
dependents_21_flat_timing = 27_ 29_
$(foreach leaf,22_ir_sum 23_scan_part 24_scan_top 25_reset_x 26_fill_lead 27_handoff 28_antenna 29_risks 30_extra_runs,\
  $(eval dependents_$(leaf) = none))
rparen := )
clear_named = for later in $(STAMPS)/*; do name=$$(basename "$$later"); \
  case "$$name" in $(subst $(space),|,$(addsuffix *,$(1)))$(rparen) rm -f "$$later";; esac; done
clear_after = $(if $(dependents_$(1)),$(call clear_named,$(dependents_$(1))),$(call clear_later,$(1)))
# the time in the log's step lines, which scripts/run_record.py reads
now = $$(date -u '+%F %T')
# step NAME, COMMAND, INPUTS: the command's text is recorded when make expands the recipe
step = $(file >$(STEP_INPUTS)/$(1).command,$(2))if $(stamp) check $(1) $(3); then \
  echo "make signoff: step $(1) kept, its inputs unchanged"; \
  else $(call clear_after,$(1)); echo "make signoff: step $(1) started $(now)"; \
  $(2) && $(stamp) write $(1) pass && echo "make signoff: step $(1) ended $(now)"; fi
# A failed check is noted and the run goes on, so that one pass shows every miss; the target
# fails at the end if anything was noted. judge NAME, COMMAND, MISS, INPUTS
judge = $(file >$(STEP_INPUTS)/$(1).command,$(2))if $(stamp) check $(1) $(4); then \
  echo "make signoff: step $(1) kept, its inputs unchanged"; \
  $(stamp) result $(1) | grep -v '^pass$$' >> $(SIGNOFF_MISSES) || true; \
  else $(call clear_after,$(1)); echo "make signoff: step $(1) started $(now)"; \
  if $(2); then $(stamp) write $(1) pass; else echo "$(3)" >> $(SIGNOFF_MISSES); $(stamp) write $(1) "$(3)"; fi; \
  echo "make signoff: step $(1) ended $(now)"; fi
empty :=
space := $(empty) $(empty)

.PHONY: signoff-part-first signoff-top-rounds signoff-part-final signoff-judged signoff-judged-runs \
  signoff-judged-layout

signoff: | build
	mkdir -p build/signoff $(STAMPS) $(STEP_INPUTS)
	rm -f $(SIGNOFF_MISSES)
	if [ -n "$(SIGNOFF_FROM)" ]; then for stamp in $(STAMPS)/*; do \
	  if [[ -f "$$stamp" && ! "$$(basename "$$stamp")" < "$(SIGNOFF_FROM)" ]]; then rm -f "$$stamp"; fi; done; fi
	$(MAKE) -j1 --no-print-directory signoff-part-first
	$(MAKE) -j2 --no-print-directory signoff-top-rounds signoff-part-final
	$(MAKE) -j1 --no-print-directory signoff-judged
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff: misses:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "make signoff: every level and own check passed"

# the partition to GDS, its two ECOs and the views that the top's flow and rounds read
signoff-part-first:
	$(call step,01_part_flow,$(STEP_MAKE) part-place part-cts part-grt part-route part-final,$(PART_FLOW_INPUTS))
	$(call step,02_part_parasitics,$(SIGNOFF) run signoff/bittern_part.toml -D variant=base --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(PART_SPEF_RUN),$(PART_PARASITICS_INPUTS))
	$(call step,03_part_eco,$(STEP_MAKE) part-eco PART_ECO_SPEF=$(CURDIR)/$(PART_SPEF_RUN)/parasitics \
	  ECO_MACRO_SLEW=$(PART_ECO_MACRO_SLEW) ECO_SETUP_MARGIN=$(PART_ECO_SETUP_MARGIN) \
	  ECO_MACRO_OUTPUT_CAP=$(PART_ECO_MACRO_OUTPUT_CAP),$(PART_FLOW_INPUTS))
	$(call step,04_part_eco_parasitics,$(SIGNOFF) run signoff/bittern_part.toml -D variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(PART_ECO_SPEF_RUN),$(PART_PARASITICS_INPUTS))
	$(call step,05_part_eco2,$(STEP_MAKE) part-eco PART_ECO_VARIANT=$(PART_FINAL_VARIANT) \
	  PART_ECO_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/bittern_part/eco/6_final.odb \
	  PART_ECO_SPEF=$(CURDIR)/$(PART_ECO_SPEF_RUN)/parasitics $(PART_ECO2_ARGS) && \
	  $(SIGNOFF) run signoff/bittern_part.toml -D variant=$(PART_FINAL_VARIANT) --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(PART_ECO2_SPEF_RUN) && \
	  $(STEP_MAKE) part-abstract PART_VIEW_VARIANT=$(PART_FINAL_VARIANT) \
	  PART_ABSTRACT_SPEF=$(CURDIR)/$(PART_ECO2_SPEF_RUN)/parasitics,$(PART_FLOW_INPUTS) $(PART_PARASITICS_INPUTS))

# the top to GDS and its five ECO rounds, on the second ECO's partition views
signoff-top-rounds:
	$(call step,06_top_flow,$(STEP_MAKE) top-place top-cts top-grt top-route top-final,$(TOP_FLOW_INPUTS))
	$(call step,07_top_parasitics,$(SIGNOFF) run signoff/bittern_top.toml -D top_variant=base -D part_variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(TOP_SPEF_RUN),$(TOP_PARASITICS_INPUTS))
	$(call step,08_top_eco,$(STEP_MAKE) top-eco TOP_ECO_SPEF=$(CURDIR)/$(TOP_SPEF_RUN)/parasitics \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_BLOCK_OUTPUT_BUFFER=$(TOP_ECO_BLOCK_OUTPUT_BUFFER) && \
	  $(STEP_MAKE) top-port-names,$(TOP_FLOW_INPUTS))
	$(call step,09_top_eco_parasitics,$(SIGNOFF) run signoff/bittern_top.toml -D top_variant=eco -D part_variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(TOP_ECO1_SPEF_RUN),$(TOP_PARASITICS_INPUTS))
	$(call step,10_top_eco2,$(STEP_MAKE) top-eco2 TOP_ECO2_SPEF=$(CURDIR)/$(TOP_ECO1_SPEF_RUN)/parasitics \
	  $(TOP_ECO2_ARGS) && $(STEP_MAKE) top-port-names TOP_NAMES_VARIANT=eco2,$(TOP_FLOW_INPUTS))
	$(call step,11_top_eco2_parasitics,$(SIGNOFF) run signoff/bittern_top.toml -D top_variant=eco2 -D part_variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(TOP_ECO2_SPEF_RUN),$(TOP_PARASITICS_INPUTS))
	$(call step,12_top_eco3,$(STEP_MAKE) top-eco2 TOP_ECO2_VARIANT=eco3 \
	  TOP_ECO2_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/bittern_top/eco2/6_final.odb \
	  TOP_ECO2_SPEF=$(CURDIR)/$(TOP_ECO2_SPEF_RUN)/parasitics $(TOP_ECO3_ARGS) && \
	  $(STEP_MAKE) top-port-names TOP_NAMES_VARIANT=eco3,$(TOP_FLOW_INPUTS))
	$(call step,13_top_eco3_parasitics,$(SIGNOFF) run signoff/bittern_top.toml -D top_variant=eco3 -D part_variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(TOP_ECO3_SPEF_RUN),$(TOP_PARASITICS_INPUTS))
	$(call step,14_top_eco4,$(STEP_MAKE) top-eco2 TOP_ECO2_VARIANT=eco4 \
	  TOP_ECO2_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/bittern_top/eco3/6_final.odb \
	  TOP_ECO2_SPEF=$(CURDIR)/$(TOP_ECO3_SPEF_RUN)/parasitics $(TOP_ECO4_ARGS) && \
	  $(STEP_MAKE) top-port-names TOP_NAMES_VARIANT=eco4,$(TOP_FLOW_INPUTS))
	$(call step,15_top_eco4_parasitics,$(SIGNOFF) run signoff/bittern_top.toml -D top_variant=eco4 -D part_variant=eco --only parasitics \
	  -j $(SIGNOFF_CORES) --out $(TOP_ECO4_SPEF_RUN),$(TOP_PARASITICS_INPUTS))
	$(call step,16_top_eco5,$(STEP_MAKE) top-eco2 TOP_ECO2_VARIANT=eco5 \
	  TOP_ECO2_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/bittern_top/eco4/6_final.odb \
	  TOP_ECO2_SPEF=$(CURDIR)/$(TOP_ECO4_SPEF_RUN)/parasitics $(TOP_ECO5_ARGS) && \
	  $(STEP_MAKE) top-port-names TOP_NAMES_VARIANT=eco5,$(TOP_FLOW_INPUTS))

# the partition's whole run, beside the top's rounds
signoff-part-final:
	$(call judge,18_part_signoff,$(SIGNOFF) run signoff/bittern_part.toml $(PART_SIGNOFF_BARS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/bittern_part,bittern_part sign-off,$(PART_SIGNOFF_INPUTS))

# the second ECO's GDS at the top, the top's whole run, flat timing and own checks
signoff-judged:
	$(call step,19_part_gds,$(STEP_MAKE) top-part-gds TOP_GDS_VARIANT=eco5 \
	  PART_GDS_VARIANT=$(PART_FINAL_VARIANT),$(PART_FLOW_INPUTS) flow/top)
	$(MAKE) -j2 --no-print-directory signoff-judged-runs signoff-judged-layout

# the top's whole run and the own checks that read the whole runs
signoff-judged-runs:
	$(call judge,20_top_signoff,$(SIGNOFF) run signoff/bittern_top.toml $(TOP_SIGNOFF_BARS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/bittern_top,bittern_top sign-off,$(TOP_SIGNOFF_INPUTS))
	$(call judge,21_flat_timing,scripts/flat_timing.sh,flat timing,$(OWN_CHECK_INPUTS))
	$(call judge,22_ir_sum,$(PYTHON) scripts/ir_sum.py,IR sum,$(OWN_CHECK_INPUTS))
	$(call judge,27_handoff,scripts/handoff.sh,hand-off views,$(OWN_CHECK_INPUTS))
	$(call judge,29_risks,scripts/risk_checks.sh,known-risk reports,$(OWN_CHECK_INPUTS))

# the own checks of the layouts and the RTL, beside the whole run
signoff-judged-layout:
	$(call judge,28_antenna,scripts/check_antenna.sh $(TOP_FINAL_GDS) bittern_top build/antenna,strict antennas,$(OWN_CHECK_INPUTS))
	$(call judge,24_scan_top,scripts/check_scan.sh top --stage 6_final --part-variant $(PART_FINAL_VARIANT) \
	  --top-variant eco5,scan flush top,$(OWN_CHECK_INPUTS))
	$(call judge,23_scan_part,scripts/check_scan.sh part --stage 6_final --part-variant $(PART_FINAL_VARIANT),scan flush part,$(OWN_CHECK_INPUTS))
	$(call judge,25_reset_x,scripts/check_reset_x.sh,reset X,$(OWN_CHECK_INPUTS))
	$(call judge,26_fill_lead,scripts/check_fill_lead.sh,fill lead,$(OWN_CHECK_INPUTS))
	$(call judge,30_extra_runs,BENCH_BUILD=build/bench_extra tb/run_bench.sh $(EXTRA_RUNS),extra bench runs,$(OWN_CHECK_INPUTS))

clean:
	rm -rf build/flow build/signoff build/bench
