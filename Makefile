# ============================================================================
# Makefile : build targets of the stitcher
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
# The project's OpenROAD scripts read it from the environment
export FLOW_HOME
NUM_CORES ?= 6
PYTHON_EXE ?= python3

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/stch/base
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place global-place ir-floorplan check-floorplan \
        check-floorplan-cases ir-floorplan-case check-final-layout check-final-layout-case clean

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan: flow/pin_order.txt
	$(ORFS) floorplan

global-place: flow/pin_order.txt
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: flow/pin_order.txt
	$(ORFS) place

# ----------------------------------------------------------------------------
# Floorplan analysis and checks
# ----------------------------------------------------------------------------
ir-floorplan: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_floorplan.tcl RUN_LOG_NAME_STEM=2_5_ir_floorplan

# The case must make the analysis stop on the limit
ir-floorplan-case: floorplan
	@if IR_FLOORPLAN_CASE=$(CURDIR)/tests/cases/ir_floorplan/heavy_logic.tcl $(ORFS) run \
	     RUN_SCRIPT=$(CURDIR)/flow/ir_floorplan.tcl RUN_LOG_NAME_STEM=case_heavy_logic >/dev/null 2>&1; then \
	  echo "heavy_logic.tcl: the analysis passed a drop over the limit"; exit 1; \
	fi
	@grep -q "FLW-0823" $(WORK_HOME)/logs/ihp-sg13g2/stch/base/case_heavy_logic.log
	@echo "heavy_logic.tcl: stopped on the limit as expected"

check-floorplan: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# Every case damages the placed design and must make the checker fail with
# the finding that its expect line names
check-floorplan-cases: global-place
	@for case in tests/cases/floorplan/*.tcl; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(WORK_HOME)/logs/ihp-sg13g2/stch/base/case_$$(basename $$case .tcl).log; \
	  if CHECK_FLOORPLAN_CASE=$(CURDIR)/$$case $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	       RUN_LOG_NAME_STEM=case_$$(basename $$case .tcl) >/dev/null 2>&1; then \
	    echo "$$case: checker passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$log || { echo "$$case: no '$$expect' in $$log"; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The floorplan, grid, TopMetal2 spacing, layer and chain checks again on
# the hand-off database, with the final utilization ceiling
check-final-layout:
	CHECK_FLOORPLAN_DB=$(FINAL_RESULTS)/6_final.odb CHECK_FLOORPLAN_STAGE=final \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_final_layout

# Too many cells must break the ceiling
check-final-layout-case: global-place
	@log=$(WORK_HOME)/logs/ihp-sg13g2/stch/base/case_crowded.log; \
	if CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_CASE=$(CURDIR)/tests/cases/final_layout/crowded.tcl \
	     $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=case_crowded >/dev/null 2>&1; then \
	  echo "crowded.tcl: checker passed a crowded layout"; exit 1; \
	fi; \
	grep -q "FAIL utilization" $$log || { echo "crowded.tcl: no 'FAIL utilization' in $$log"; exit 1; }; \
	echo "crowded.tcl: failed as expected (FAIL utilization)"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
flow/pin_order.txt: flow/pin_order.py
	python3 flow/pin_order.py > $@

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# ============================================================================
# Clock tree, routing and views
# ============================================================================
.PHONY: cts global-route route finish eco gds views check-clock-tree check-clock-latency \
        check-clock-slew check-trunk-width check-clock-tree-cases

VIEWS        := $(CURDIR)/build/views
VIEW_CORNERS  = slow typ fast
CHECK_MODES   = func shift
CHECK_LOGS    = $(WORK_HOME)/logs/ihp-sg13g2/stch/base/checks

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

gds: fill

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# flow/eco.tcl reads a routed database and its SPEF, repairs against them and
# routes the changed nets again. Round one (variant eco1) reads the base
# variant and routes the block afresh from global routing. Rounds two
# (variant eco2), three (variant eco3) and the final round four (variant
# eco) each read the round before, route globally in incremental mode and
# detail-route every signal net again along its guides. After each round the
# flow's final report extracts again and streams the GDS. The leaf and trunk
# stages follow.
ECO1_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/eco1
ECO2_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/eco2
ECO3_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/eco3
ECO_RESULTS  := $(WORK_HOME)/results/ihp-sg13g2/stch/eco
ECO1_ORFS     = $(ORFS) FLOW_VARIANT=eco1

# Sign-off scales the kit's nominal extraction by 1.12 at the slow corner
# and 0.88 at the fast one; the repair reads the flow's SPEF scaled so
ECO_CAP_SCALE = slow:1.12 fast:0.88

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# One round: $(1) variant, $(2) its results, $(3) the results it reads,
# $(4) ECO_INCREMENTAL, $(5) further settings of the round
define eco_round
	mkdir -p $(2)
	for pair in $(ECO_CAP_SCALE); do \
	  python3 flow/scale_spef.py $(3)/6_final.spef $${pair#*:} $(2)/6_0_$${pair%%:*}.spef || exit 1; \
	done
	$(5) ECO_INCREMENTAL=$(4) ECO_BASE_DIR=$(3) $(ORFS) FLOW_VARIANT=$(1) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(2)/6_1_fill.odb
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(2)/1_2_yosys.v
	rm -f $(2)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	test -s $(2)/6_final.gds
endef

# Each round is redone when the database it reads or the repair changes
$(ECO1_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/eco.tcl flow/scale_spef.py
	$(call eco_round,eco1,$(ECO1_RESULTS),$(RESULTS),0)

$(ECO2_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.gds
	$(call eco_round,eco2,$(ECO2_RESULTS),$(ECO1_RESULTS),1)

$(ECO3_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.gds
	$(call eco_round,eco3,$(ECO3_RESULTS),$(ECO2_RESULTS),1)

# The final round calibrates the estimates of the nets it changes against
# the extraction, buffers SRAM inputs near their slew limit, strengthens the
# core reset tree and slow drivers near the critical paths, and clocks the
# capture registers of the paths that still miss later where their own
# paths allow (flow/eco.tcl)
$(ECO_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.gds
	$(call eco_round,eco,$(ECO_RESULTS),$(ECO3_RESULTS),1,ECO_CALIBRATE=1 ECO_RESET_TREE=1 ECO_SRAM_INPUTS=1 ECO_SLOW_DRIVERS=1 ECO_USEFUL_SKEW=1)

# ----------------------------------------------------------------------------
# Parasitic correlation
# ----------------------------------------------------------------------------
# The placement and global-route estimates of a routed run's base variant
# against the extraction that sign-off times, per routing layer and on the
# worst setup paths at slow (flow/checks/correlate.tcl, correlate.py). The
# estimates use CORRELATE_RC, the layer values of the flow by default; the
# extraction is the base variant's SPEF scaled as sign-off scales it.
CORRELATE_WORK ?= $(WORK_HOME)
CORRELATE_RC   ?= $(CURDIR)/flow/layer_rc.tcl
CORRELATE_OUT  ?= $(CORRELATE_WORK)/reports/ihp-sg13g2/stch/base/correlate
CORRELATE_BASE  = $(CORRELATE_WORK)/results/ihp-sg13g2/stch/base
CORRELATE_RUN   = CORRELATE_DIR=$(CORRELATE_OUT) CORRELATE_RESULTS=$(CORRELATE_BASE) \
                  CORRELATE_SPEF_slow=$(CORRELATE_OUT)/6_final_slow.spef CORRELATE_SPEF_fast=$(CORRELATE_OUT)/6_final_fast.spef \
                  LAYER_PARASITICS_FILE=$(CORRELATE_RC) \
                  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(CORRELATE_WORK) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/checks/correlate.tcl

.PHONY: correlate
correlate:
	mkdir -p $(CORRELATE_OUT)
	rm -f $(CORRELATE_OUT)/endpoints.txt
	for pair in $(ECO_CAP_SCALE); do \
	  python3 flow/scale_spef.py $(CORRELATE_BASE)/6_final.spef $${pair#*:} $(CORRELATE_OUT)/6_final_$${pair%%:*}.spef || exit 1; \
	done
	CORRELATE_SESSION=extracted $(CORRELATE_RUN) RUN_LOG_NAME_STEM=correlate_extracted > $(CORRELATE_OUT)/extracted.log 2>&1 \
	  || { tail -n 20 $(CORRELATE_OUT)/extracted.log; exit 1; }
	CORRELATE_SESSION=global $(CORRELATE_RUN) RUN_LOG_NAME_STEM=correlate_global > $(CORRELATE_OUT)/global.log 2>&1 & \
	CORRELATE_SESSION=placement $(CORRELATE_RUN) RUN_LOG_NAME_STEM=correlate_placement > $(CORRELATE_OUT)/placement.log 2>&1; \
	status=$$?; wait $$! || status=1; \
	test $$status -eq 0 || { tail -n 20 $(CORRELATE_OUT)/global.log $(CORRELATE_OUT)/placement.log; exit 1; }
	grep -h "FLW-0944" $(CORRELATE_OUT)/extracted.log $(CORRELATE_OUT)/global.log $(CORRELATE_OUT)/placement.log
	python3 flow/checks/correlate.py $(CORRELATE_OUT) | tee $(CORRELATE_OUT)/correlate.txt

# ----------------------------------------------------------------------------
# Routed timing at sign-off's corner scale
# ----------------------------------------------------------------------------
# The flow's final report times the nominal extraction at both corners.
# make timing-scaled VARIANT=name times the variant's SPEF scaled as sign-off
# scales it (flow/checks/timing_scaled.tcl) and writes its report beside the
# variant's other reports.
VARIANT      ?= base
SCALED_DIR    = $(WORK_HOME)/results/ihp-sg13g2/stch/$(VARIANT)
SCALED_REPORT = $(WORK_HOME)/reports/ihp-sg13g2/stch/$(VARIANT)/timing_scaled.rpt

.PHONY: timing-scaled
timing-scaled:
	mkdir -p $(dir $(SCALED_REPORT))
	for pair in $(ECO_CAP_SCALE); do \
	  python3 flow/scale_spef.py $(SCALED_DIR)/6_final.spef $${pair#*:} $(SCALED_DIR)/6_final_$${pair%%:*}.spef || exit 1; \
	done
	TIMING_SPEF_slow=$(SCALED_DIR)/6_final_slow.spef TIMING_SPEF_fast=$(SCALED_DIR)/6_final_fast.spef \
	  $(ORFS) FLOW_VARIANT=$(VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/checks/timing_scaled.tcl \
	  RUN_LOG_NAME_STEM=6_timing_scaled > $(SCALED_REPORT) 2>&1 || { tail -n 20 $(SCALED_REPORT); exit 1; }
	grep -h "FLW-0945" $(SCALED_REPORT)

# ----------------------------------------------------------------------------
# Leaf drivers for SRAM clock pins
# ----------------------------------------------------------------------------
# The final round can leave an SRAM read clock pin on a trunk net. Each such
# pin gets a buffer of its own beside the SRAM (flow/sram_leaves.tcl), the
# changed nets are routed with every other wire held (flow/route_held.tcl),
# and their wires are laid into the edited database (flow/splice_wires.tcl).
LEAF_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/leaf

# The detailed router's result depends on its thread count. The leaf and
# trunk stages of the hand-off (runs 33 and 34) ran on 4 threads, so these
# stages keep 4 whatever NUM_CORES is; the stages before them repeat run 15
# exactly with NUM_CORES=8 (run 16).
ROUTE_THREADS = 4
LEAF_LOGS     = $(WORK_HOME)/logs/ihp-sg13g2/stch/leaf
ROUTE_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: leaf
leaf: eco
	$(MAKE) --no-print-directory $(LEAF_RESULTS)/6_final.odb

$(LEAF_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds flow/sram_leaves.tcl flow/route_held.tcl flow/splice_wires.tcl \
                             flow/wire_edit.tcl flow/clock_network.tcl flow/fastroute.tcl flow/scale_spef.py
	mkdir -p $(LEAF_RESULTS) $(LEAF_LOGS)
	for pair in $(ECO_CAP_SCALE); do \
	  python3 flow/scale_spef.py $(ECO_RESULTS)/6_final.spef $${pair#*:} $(LEAF_RESULTS)/6_0_$${pair%%:*}.spef || exit 1; \
	done
	LEAF_BASE_DIR=$(ECO_RESULTS) $(ORFS) FLOW_VARIANT=leaf run \
	  RUN_SCRIPT=$(CURDIR)/flow/sram_leaves.tcl RUN_LOG_NAME_STEM=6_0_leaf
	test -s $(LEAF_RESULTS)/6_0_edit.odb
	HELD_LEFS="$(ROUTE_LEFS)" HELD_DEF=$(LEAF_RESULTS)/6_0_edit.def HELD_NETS=$(LEAF_RESULTS)/leaf_nets.txt \
	  HELD_WIRES=$(LEAF_RESULTS)/leaf_wires.txt HELD_DIR=$(LEAF_RESULTS)/held \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/route_held.tcl > $(LEAF_LOGS)/6_0_route.log 2>&1 \
	  || { tail -n 20 $(LEAF_LOGS)/6_0_route.log; exit 1; }
	grep -h "route_held" $(LEAF_LOGS)/6_0_route.log
	SPLICE_DB_IN=$(LEAF_RESULTS)/6_0_edit.odb SPLICE_WIRES=$(LEAF_RESULTS)/leaf_wires.txt SPLICE_DB_OUT=$@.new \
	  openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/splice_wires.tcl > $(LEAF_LOGS)/6_0_splice.log 2>&1 \
	  || { tail -n 20 $(LEAF_LOGS)/6_0_splice.log; exit 1; }
	grep -h "splice_wires" $(LEAF_LOGS)/6_0_splice.log
	cp $(ECO_RESULTS)/6_final.sdc $(LEAF_RESULTS)/6_final.sdc
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clock trunk widths at the pins
# ----------------------------------------------------------------------------
# The detailed router narrows the double-width clock trunks to minimum width
# near each pin it reaches. flow/widen_tapers.tcl widens those segments and
# the router's minimum-area patches on trunk nets again on the leaf stage's
# database, where the kit's Metal(n) spacing rules allow, as a metal-only
# ECO. The flow's final report then extracts again and streams the GDS.
# The antenna stage follows.
TRUNK_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/trunk

.PHONY: trunk
trunk: leaf
	$(MAKE) --no-print-directory $(TRUNK_RESULTS)/6_final.gds

TRUNK_LOGS  = $(WORK_HOME)/logs/ihp-sg13g2/stch/trunk
TRUNK_WIDEN = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/widen_tapers.tcl
TRUNK_CLEAR_ROUNDS     = 4
TRUNK_CLEAR_ITERATIONS = 8

# Two widening passes. The first widens what fits and lists the widenings
# that would fit once a few signal wires moved (targets). Those signal nets
# are routed again around the targets in a session of their own, with every
# other net held as special wiring (flow/trunk_clear.tcl), because on the
# routed database the detailed router takes up every net (trunk_reroute.tcl
# of commit a0da4a4, 3,773 violations after its first pass). Where the router
# leaves markers, the next round also moves the signal nets beside them, or
# gives up a target whose moved net meets an SRAM, a pin or a fixed net. The
# second pass lays the new wires into the first pass's database and widens
# again.
$(TRUNK_RESULTS)/6_final.gds: $(LEAF_RESULTS)/6_final.odb flow/widen_tapers.tcl flow/widen_tapers.py flow/wire_edit.tcl \
                              flow/trunk_clear.tcl flow/fastroute.tcl
	mkdir -p $(TRUNK_RESULTS) $(TRUNK_LOGS)
	WIDEN_DB_IN=$(LEAF_RESULTS)/6_final.odb WIDEN_DB_OUT=$(TRUNK_RESULTS)/6_0_widen.odb WIDEN_DIR=$(TRUNK_RESULTS)/widen_first \
	  WIDEN_DEF_OUT=$(TRUNK_RESULTS)/6_0_widen.def \
	  $(TRUNK_WIDEN) > $(TRUNK_LOGS)/6_0_widen.log 2>&1 || { tail -n 20 $(TRUNK_LOGS)/6_0_widen.log; exit 1; }
	grep -h "widen_tapers" $(TRUNK_LOGS)/6_0_widen.log
	rm -rf $(TRUNK_RESULTS)/clear
	round=1; \
	while true; do \
	  log=$(TRUNK_LOGS)/6_0_clear_$$round.log; \
	  previous=$(TRUNK_RESULTS)/clear/round$$((round - 1)); \
	  CLEAR_LEFS="$(ROUTE_LEFS)" CLEAR_DEF=$(TRUNK_RESULTS)/6_0_widen.def \
	    CLEAR_TARGETS=$(TRUNK_RESULTS)/widen_first/targets.txt CLEAR_FIXED=$(TRUNK_RESULTS)/widen_first/fixed.txt \
	    CLEAR_EXTRA=$$previous/extra.txt CLEAR_DROP=$$previous/drop.txt CLEAR_END_ITERATION=$(TRUNK_CLEAR_ITERATIONS) \
	    CLEAR_WIRES=$(TRUNK_RESULTS)/clear_wires.txt CLEAR_DIR=$(TRUNK_RESULTS)/clear/round$$round FLOW_DIR=$(CURDIR)/flow \
	    openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/trunk_clear.tcl > $$log 2>&1 && break; \
	  grep -h "FLW-0915" $$log || { tail -n 20 $$log; exit 1; }; \
	  test $$round -lt $(TRUNK_CLEAR_ROUNDS) || { echo "trunk_clear: markers after $$round rounds"; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	grep -h "trunk_clear" $$log
	WIDEN_DB_IN=$(TRUNK_RESULTS)/6_0_widen.odb WIDEN_DB_OUT=$(TRUNK_RESULTS)/6_1_fill.odb WIDEN_DIR=$(TRUNK_RESULTS)/widen \
	  WIDEN_SPLICE=$(TRUNK_RESULTS)/clear_wires.txt \
	  $(TRUNK_WIDEN) > $(TRUNK_LOGS)/6_0_widen_second.log 2>&1 || { tail -n 20 $(TRUNK_LOGS)/6_0_widen_second.log; exit 1; }
	grep -h "widen_tapers" $(TRUNK_LOGS)/6_0_widen_second.log
	cp $(LEAF_RESULTS)/6_final.sdc $(TRUNK_RESULTS)/6_1_fill.sdc
	cp $(LEAF_RESULTS)/6_final.sdc $(TRUNK_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(TRUNK_RESULTS)/1_2_yosys.v
	rm -f $@
	$(ORFS) FLOW_VARIANT=trunk do-6_report do-gds
	test -s $@

# ----------------------------------------------------------------------------
# Antenna stage
# ----------------------------------------------------------------------------
# Each input port that reaches a gate, but the two clock ports, gets an
# antenna diode beside the gate nearest its pin, against the wire that the
# chip adds on the port side, and every gate within ANTENNA_RATIO_MARGIN percent of its
# antenna limit by check_antennas gets a diode beside it, since the kit's
# antenna deck counts more metal than check_antennas: the gates' Metal1
# pins and the port's pin shape, at most 5.7 on the ratio of any net within
# 50 of the limit on run 36's database (runs/antenna.rst), 2.9% of the
# limit of 200; the margin is over three times that (flow/antenna_stage.tcl).
# The nets that gain a diode are routed with every other net held, as in the
# leaf stage, and laid into the edited database. Routing a net again can
# leave another of its gates in the band, so the stage runs again on the
# spliced database (pass 2, 3) until a pass changes nothing, at most
# ANTENNA_PASSES passes that change something. The flow's final report then
# extracts again and streams the GDS. Variant antenna is the hand-off.
ANTENNA_RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/stch/antenna
ANTENNA_LOGS          = $(WORK_HOME)/logs/ihp-sg13g2/stch/antenna
ANTENNA_RATIO_MARGIN  = 10
ANTENNA_ROUTE_ROUNDS      = 4
ANTENNA_PASSES            = 3
ANTENNA_ROUTE_ITERATIONS  = 8
FINAL_RESULTS        := $(ANTENNA_RESULTS)

.PHONY: antenna
antenna: trunk
	$(MAKE) --no-print-directory $(ANTENNA_RESULTS)/6_final.gds

$(ANTENNA_RESULTS)/6_final.gds: $(TRUNK_RESULTS)/6_final.gds flow/antenna_stage.tcl flow/antenna_band.tcl \
                                flow/antenna_route.tcl flow/splice_wires.tcl flow/wire_edit.tcl flow/fastroute.tcl
	mkdir -p $(ANTENNA_RESULTS) $(ANTENNA_LOGS)
	rm -rf $(ANTENNA_RESULTS)/pass* $(ANTENNA_RESULTS)/6_1_fill.odb
	in_dir=$(TRUNK_RESULTS); in_stem=6_final; pass=1; \
	while true; do \
	  dir=$(ANTENNA_RESULTS)/pass$$pass; \
	  mkdir -p $$dir; \
	  ANTENNA_INPUT_DIR=$$in_dir ANTENNA_INPUT_STEM=$$in_stem ANTENNA_PASS_DIR=$$dir ANTENNA_PASS=$$pass \
	    ANTENNA_PASSES=$(ANTENNA_PASSES) ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) ANTENNA_CLOCK_PORTS="$(CLOCK_PORTS)" \
	    $(ORFS) FLOW_VARIANT=antenna run RUN_SCRIPT=$(CURDIR)/flow/antenna_stage.tcl RUN_LOG_NAME_STEM=6_0_antenna_$$pass \
	    || exit 1; \
	  grep -h "antenna_stage" $(ANTENNA_LOGS)/6_0_antenna_$$pass.log; \
	  test -f $$dir/antenna_nets.txt || exit 1; \
	  test -s $$dir/antenna_nets.txt || break; \
	  test -s $$dir/6_0_edit.odb || exit 1; \
	  round=1; \
	  while true; do \
	    log=$(ANTENNA_LOGS)/6_0_route_$${pass}_$$round.log; \
	    HELD_LEFS="$(ROUTE_LEFS)" HELD_DEF=$$dir/6_0_edit.def HELD_NETS=$$dir/antenna_nets.txt \
	      HELD_EXTRA=$$dir/route/round$$((round - 1))/extra.txt HELD_EXTRA_OUT=$$dir/route/round$$round/extra.txt \
	      HELD_WIRES=$$dir/antenna_wires.txt HELD_DIR=$$dir/route/round$$round \
	      HELD_END_ITERATION=$(ANTENNA_ROUTE_ITERATIONS) \
	      openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/antenna_route.tcl > $$log 2>&1 && break; \
	    grep -h "FLW-0967" $$log || { tail -n 20 $$log; exit 1; }; \
	    test $$round -lt $(ANTENNA_ROUTE_ROUNDS) || { echo "antenna_route: markers after $$round rounds"; exit 1; }; \
	    round=$$((round + 1)); \
	  done; \
	  grep -h "antenna_route" $$log; \
	  SPLICE_DB_IN=$$dir/6_0_edit.odb SPLICE_WIRES=$$dir/antenna_wires.txt SPLICE_DB_OUT=$$dir/6_1_fill.odb \
	    openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/splice_wires.tcl > $(ANTENNA_LOGS)/6_0_splice_$$pass.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_LOGS)/6_0_splice_$$pass.log; rm -f $$dir/6_1_fill.odb; exit 1; }; \
	  grep -h "splice_wires" $(ANTENNA_LOGS)/6_0_splice_$$pass.log; \
	  cp $(TRUNK_RESULTS)/6_final.sdc $$dir/6_1_fill.sdc; \
	  in_dir=$$dir; in_stem=6_1_fill; pass=$$((pass + 1)); \
	done; \
	test $$in_stem = 6_1_fill || { echo "antenna_stage: the first pass changed nothing"; exit 1; }; \
	echo "antenna_stage: result of $$in_dir"; \
	cp $$in_dir/6_1_fill.odb $(ANTENNA_RESULTS)/6_1_fill.odb
	cp $(TRUNK_RESULTS)/6_final.sdc $(ANTENNA_RESULTS)/6_1_fill.sdc
	cp $(TRUNK_RESULTS)/6_final.sdc $(ANTENNA_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ANTENNA_RESULTS)/1_2_yosys.v
	rm -f $@
	$(ORFS) FLOW_VARIANT=antenna do-6_report do-gds
	test -s $@

# No gate of the hand-off database within the margin of its limit, and a
# diode on each input port that reaches a gate, but the clock ports
# (flow/checks/antenna_margin.tcl); on the trunk stage's database, which has
# neither, the check must fail
.PHONY: check-antenna-margin check-antenna-margin-case
ANTENNA_MARGIN_RUN = ANTENNA_RATIO_MARGIN=$(ANTENNA_RATIO_MARGIN) ANTENNA_CLOCK_PORTS="$(CLOCK_PORTS)" \
                     openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/checks/antenna_margin.tcl

check-antenna-margin:
	@mkdir -p $(CHECK_LOGS)
	@ANTENNA_MARGIN_DB=$(FINAL_RESULTS)/6_final.odb ANTENNA_MARGIN_REPORT=$(CHECK_LOGS)/antenna_margin.rpt \
	  $(ANTENNA_MARGIN_RUN) > $(CHECK_LOGS)/antenna_margin.log 2>&1; status=$$?; \
	grep -E '^antenna_margin' $(CHECK_LOGS)/antenna_margin.log || { tail -n 5 $(CHECK_LOGS)/antenna_margin.log; status=1; }; \
	exit $$status

check-antenna-margin-case:
	@mkdir -p $(CHECK_LOGS)
	@if ANTENNA_MARGIN_DB=$(TRUNK_RESULTS)/6_final.odb ANTENNA_MARGIN_REPORT=$(CHECK_LOGS)/case_antenna_margin.rpt \
	     $(ANTENNA_MARGIN_RUN) > $(CHECK_LOGS)/case_antenna_margin.log 2>&1; then \
	  echo "check-antenna-margin-case: the check passed the trunk stage's database"; exit 1; \
	fi
	@grep -q "^antenna_margin: FAIL" $(CHECK_LOGS)/case_antenna_margin.log \
	  || { echo "check-antenna-margin-case: no FAIL line"; tail -n 5 $(CHECK_LOGS)/case_antenna_margin.log; exit 1; }
	@grep "^antenna_margin: FAIL" $(CHECK_LOGS)/case_antenna_margin.log
	@echo "check-antenna-margin-case: failed on the trunk stage's database as expected"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Metal and Activ fill on the kit's filler datatypes, added to the GDS alone.
# The database keeps no fill, so the extraction does not see it. Metal fill
# keeps clear of the wires of nets on setup paths within 0.8 ns of a miss at
# slow, and of the clock nets to their registers, since fill over and beside
# them costs up to 0.24 ns (make fill-timing, run 17).
.PHONY: fill
fill: antenna
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final_fill.gds

CRITICAL_SLACK_NS = 0.8

$(WORK_HOME)/results/ihp-sg13g2/stch/%/6_final_fill.gds: $(WORK_HOME)/results/ihp-sg13g2/stch/%/6_final.gds \
                                                        flow/fill/fill.py flow/fill/critical_wires.tcl
	CRITICAL_DB=$(@D)/6_final.odb CRITICAL_SPEF=$(@D)/6_final.spef CRITICAL_SDC=constraints/stch_func.sdc \
	  CRITICAL_OUT=$(@D)/critical_wires.txt CRITICAL_SLACK_NS=$(CRITICAL_SLACK_NS) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/fill/critical_wires.tcl > $(@D)/critical_wires.log 2>&1
	grep "^critical_wires" $(@D)/critical_wires.log
	$(PYTHON_EXE) flow/fill/fill.py $< $@ stch 4 $(@D)/critical_wires.txt || { rm -f $@; exit 1; }

# Setup at slow on the hand-off database, extracted without fill and with the
# fill tied to ground, an upper bound of the fill's effect
.PHONY: fill-timing
FILL_TIMING = $(CURDIR)/build/fill_timing

fill-timing: fill
	mkdir -p $(FILL_TIMING)
	$(PYTHON_EXE) flow/fill/fill_boxes.py $(FINAL_RESULTS)/6_final_fill.gds $(FILL_TIMING)/boxes.txt
	FILL_TIMING_DB=$(FINAL_RESULTS)/6_final.odb FILL_TIMING_SDC=constraints/stch_func.sdc FILL_TIMING_OUT=$(FILL_TIMING) \
	  FILL_TIMING_BOXES= openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/fill/fill_timing.tcl \
	  > $(FILL_TIMING)/none.log 2>&1
	FILL_TIMING_DB=$(FINAL_RESULTS)/6_final.odb FILL_TIMING_SDC=constraints/stch_func.sdc FILL_TIMING_OUT=$(FILL_TIMING) \
	  FILL_TIMING_BOXES=$(FILL_TIMING)/boxes.txt openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  flow/fill/fill_timing.tcl > $(FILL_TIMING)/fill.log 2>&1
	@grep -h "^fill_timing" $(FILL_TIMING)/none.log $(FILL_TIMING)/fill.log

# The kit's extra DRC rules, which sign-off leaves out (extra_rules = false):
# flat on the whole block, two parts of them did not finish in a session, so
# they run flat on 7 x 5 windows with a 30 um halo, a marker counting for the
# window whose core holds it (flow/checks/extra_drc.py)
.PHONY: drc-extra drc-extra-case
EXTRA_DRC         = $(CURDIR)/build/extra_drc
EXTRA_DRC_WORKERS = 7

drc-extra: fill
	rm -rf $(EXTRA_DRC)/final
	$(PYTHON_EXE) flow/checks/extra_drc.py $(FINAL_RESULTS)/6_final_fill.gds stch $(EXTRA_DRC)/final 7 5 30 $(EXTRA_DRC_WORKERS)

drc-extra-case:
	rm -rf $(EXTRA_DRC)/case
	mkdir -p $(EXTRA_DRC)/case
	$(PYTHON_EXE) tests/cases/drc/extra_drc_case.py $(EXTRA_DRC)/case/case.gds
	@status=0; $(PYTHON_EXE) flow/checks/extra_drc.py $(EXTRA_DRC)/case/case.gds stch $(EXTRA_DRC)/case 1 1 30 1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "drc-extra-case: the check fails on the narrow NWell, as it must"; \
	else echo "drc-extra-case: the check gave exit status $$status on the narrow NWell"; exit 1; fi

# The kit's antenna deck on the hand-off GDS (without fill, which joins no
# net), as shipped and in the strict form of the sign-off tool's closing
# notes, which credits a diffusion only once the metal that joins it is
# there; both run at once, about 25 minutes each. Not part of make signoff:
# the shipped deck marks one gate of run 33's layout (runs/antenna.rst).
.PHONY: antenna-drc antenna-drc-case
ANTENNA_DRC        = $(CURDIR)/build/antenna_drc
KIT_DRC_DECKS      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_MAX = 220
ANTENNA_DECKS      = $(MAKE) --no-print-directory antenna-decks-run

antenna-drc: antenna
	$(ANTENNA_DECKS) ANTENNA_GDS=$(FINAL_RESULTS)/6_final.gds ANTENNA_DIR=$(ANTENNA_DRC)/final

antenna-drc-case:
	rm -rf $(ANTENNA_DRC)/case
	mkdir -p $(ANTENNA_DRC)/case
	$(PYTHON_EXE) tests/cases/drc/antenna_case.py $(ANTENNA_DRC)/case/case.gds
	@status=0; $(ANTENNA_DECKS) ANTENNA_GDS=$(ANTENNA_DRC)/case/case.gds ANTENNA_DIR=$(ANTENNA_DRC)/case/decks || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^antenna_decks: FAIL the kit's deck" $(ANTENNA_DRC)/case/decks/summary.txt \
	   && grep -q "^antenna_decks: FAIL .* strict deck" $(ANTENNA_DRC)/case/decks/summary.txt; then \
	  echo "antenna-drc-case: both decks mark the long Metal1 plate, as they must"; \
	else echo "antenna-drc-case: the check did not fail on the long Metal1 plate"; exit 1; fi

.PHONY: antenna-decks-run
antenna-decks-run:
	test -n "$(ANTENNA_GDS)" -a -n "$(ANTENNA_DIR)"
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc
	@klayout -b -r $(KIT_DRC_DECKS)/antenna.drc -rd input=$(ANTENNA_GDS) -rd topcell=stch \
	   -rd report=$(ANTENNA_DIR)/kit.lyrdb > $(ANTENNA_DIR)/kit.log 2>&1 & kit=$$!; \
	 klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=stch \
	   -rd report=$(ANTENNA_DIR)/strict.lyrdb > $(ANTENNA_DIR)/strict.log 2>&1 & strict=$$!; \
	 status=0; \
	 wait $$kit || { echo "antenna-drc: the kit's deck stopped (see $(ANTENNA_DIR)/kit.log)"; status=2; }; \
	 wait $$strict || { echo "antenna-drc: the strict deck stopped (see $(ANTENNA_DIR)/strict.log)"; status=2; }; \
	 test $$status -eq 0 || exit $$status; \
	 $(PYTHON_EXE) flow/checks/antenna_decks.py $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb $(ANTENNA_STRICT_MAX) \
	   > $(ANTENNA_DIR)/summary.txt; status=$$?; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output times.
# The views read the hand-off database from variant views, with the
# constraints less their driving cells: the timing model would otherwise count
# the clock port's driver into every arc (55 ps of clock-to-output at slow),
# which the chip's own clock tree replaces.
VIEW_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/stch/views
CLOCK_PORTS   = core_clk ring_clk
LEF_ANTENNA   = openroad -python -exit -no_splash flow/views/lef_antenna.py

views: antenna fill
	mkdir -p $(VIEWS) $(VIEW_RESULTS)
	for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds 6_final.def; do \
	  ln -sfn $(FINAL_RESULTS)/$$file $(VIEW_RESULTS)/$$file || exit 1; \
	done
	grep -v '^set_driving_cell' $(FINAL_RESULTS)/6_final.sdc > $(VIEW_RESULTS)/6_final.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=views do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(VIEW_RESULTS)/stch_$$corner.lib $(VIEWS)/stch_$$corner.lib || exit 1; \
	done
	$(MAKE) --no-print-directory views-lef
	cp $(FINAL_RESULTS)/6_final_fill.gds $(VIEWS)/stch.gds
	cp $(FINAL_RESULTS)/6_final.spef    $(VIEWS)/stch.spef
	cp flow/pin_order.txt         $(VIEWS)/pin_order.txt
	rm -f $(VIEWS)/stch_func.sdc $(VIEWS)/stch_shift.sdc
	$(MAKE) --no-print-directory views-extra
	$(MAKE) --no-print-directory views-sdc

# The abstract with its TopMetal2 obstruction cleared around the supply pins
# and its antenna entries, from the abstract and database of variant views
.PHONY: views-lef
views-lef:
	mkdir -p $(VIEWS)
	LEF_SUPPLY_DB=$(VIEW_RESULTS)/6_final.odb LEF_SUPPLY_IN=$(VIEW_RESULTS)/stch.lef LEF_SUPPLY_OUT=$(VIEW_RESULTS)/stch_supply.lef \
	  $(LEF_SUPPLY) > $(VIEW_RESULTS)/lef_supply.log 2>&1 || { cat $(VIEW_RESULTS)/lef_supply.log; exit 1; }
	grep "^lef_supply" $(VIEW_RESULTS)/lef_supply.log
	LEF_ANTENNA_DB=$(VIEW_RESULTS)/6_final.odb LEF_ANTENNA_IN=$(VIEW_RESULTS)/stch_supply.lef LEF_ANTENNA_OUT=$(VIEWS)/stch.lef \
	  LEF_ANTENNA_CLOCKS="$(CLOCK_PORTS)" $(LEF_ANTENNA) > $(VIEW_RESULTS)/lef_antenna.log 2>&1 \
	  || { cat $(VIEW_RESULTS)/lef_antenna.log; rm -f $(VIEWS)/stch.lef; exit 1; }
	grep "^lef_antenna" $(VIEW_RESULTS)/lef_antenna.log

# The abstract's antenna entries (flow/views/lef_antenna.py). Every case
# damages the abstract or the clock list and must stop the script with the
# line that its expect line gives.
.PHONY: views-lef-case
views-lef-case:
	@mkdir -p $(VIEW_RESULTS)/cases
	@for case in tests/cases/lef_antenna/*.sed; do \
	  clocks=$$(sed -n 's/^# clocks: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(VIEW_RESULTS)/stch.lef > $(VIEW_RESULTS)/cases/$$name.lef; \
	  log=$(VIEW_RESULTS)/cases/$$name.log; \
	  if LEF_ANTENNA_DB=$(VIEW_RESULTS)/6_final.odb LEF_ANTENNA_IN=$(VIEW_RESULTS)/cases/$$name.lef \
	       LEF_ANTENNA_OUT=$(VIEW_RESULTS)/cases/$$name.out.lef LEF_ANTENNA_CLOCKS="$$clocks" $(LEF_ANTENNA) > $$log 2>&1; then \
	    echo "$$case: lef_antenna passed a bad abstract"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$log || { echo "$$case: no '$$expect' in $$log"; exit 1; }; \
	  test ! -e $(VIEW_RESULTS)/cases/$$name.out.lef || { echo "$$case: an abstract was written"; exit 1; }; \
	  echo "$$case: lef_antenna failed as expected"; \
	done

# The netlist with supply connections, the parasitics of each corner and the
# supply reports (views-supply, after the sign-off run, whose workload power
# it reads)
include flow/views/views.mk

# ----------------------------------------------------------------------------
# Clock tree checks
# ----------------------------------------------------------------------------
# Insertion delay, skew and SRAM advance, and clock slew, at every corner and
# mode; trunk width once. They read the routed database with the SPEF of the
# final report, or extract their own when there is none.
CLOCK_ODB  ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(FINAL_RESULTS)/6_final.spef)
CLOCK_RUN   = FLOW_HOME=$(FLOW_HOME) CLOCK_CHECK_ODB=$(CLOCK_ODB) CLOCK_CHECK_SPEF=$(CLOCK_SPEF) \
              openroad -exit -no_init -threads $(NUM_CORES)

check-clock-tree: check-clock-latency check-clock-slew check-trunk-width

check-clock-latency check-clock-slew:
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_LOGS)/$(@:check-%=%)_$${corner}_$$mode.log; \
	    CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_SDC=constraints/stch_$$mode.sdc \
	      $(CLOCK_RUN) flow/checks/$(subst -,_,$(@:check-%=%)).tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock_|FIGURE|  |ERROR)' $$log || { echo "$$log: no result"; status=1; }; \
	  done; \
	done; \
	exit $$status

check-trunk-width:
	@mkdir -p $(CHECK_LOGS)
	@$(CLOCK_RUN) flow/checks/trunk_width.tcl > $(CHECK_LOGS)/trunk_width.log 2>&1; status=$$?; \
	grep -E '^(trunk_width|FIGURE|  |ERROR)' $(CHECK_LOGS)/trunk_width.log || status=1; \
	exit $$status

# Every case damages the routed design and must make its check fail with
# the line that its expect line gives
check-clock-tree-cases:
	@mkdir -p $(CHECK_LOGS)
	@for case in tests/cases/clock_tree/*.tcl; do \
	  check=$$(sed -n 's/^# check: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_LOGS)/case_$$(basename $$case .tcl).log; \
	  if CLOCK_CHECK_CASE=$(CURDIR)/$$case CLOCK_CHECK_CORNER=slow CLOCK_CHECK_MODE=func \
	       CLOCK_CHECK_SDC=constraints/stch_func.sdc $(CLOCK_RUN) flow/checks/$$check.tcl > $$log 2>&1; then \
	    echo "$$case: $$check passed a bad clock tree"; exit 1; \
	  fi; \
	  grep -Eq "$$expect" $$log || { echo "$$case: no '$$expect' in $$log"; exit 1; }; \
	  echo "$$case: $$check failed as expected"; \
	done

# ============================================================================
# Verification, sign-off and continuous integration
# ============================================================================
.PHONY: bench mutants check-scan check-scan-case early layout-image layout-image-final ci signoff

SIGNOFF     = signoff run signoff/stch.toml
SIGNOFF_DIR = build/signoff
PLACED_GP   = $(RESULTS)/3_3_place_gp.odb

# Bench, coverage and mutants, judged by the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out $(SIGNOFF_DIR)/mutants

# Scan chains of the placed design
check-scan: global-place
	SCAN_DESIGN=$(PLACED_GP) SCAN_REPORT=$(WORK_HOME)/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_scan.tcl

# The netlist with planted chain faults must fail the chain check
check-scan-case:
	@mkdir -p $(WORK_HOME)
	@if SCAN_DESIGN=tests/cases/scan_chains_broken.v openroad -exit -no_init -no_splash \
	     flow/check_scan.tcl > $(WORK_HOME)/case_scan_chains_broken.log 2>&1; then \
	  echo "scan_chains_broken.v: the chain check passed a broken netlist"; exit 1; \
	fi
	@grep -q "check_scan: FAIL" $(WORK_HOME)/case_scan_chains_broken.log
	@echo "scan_chains_broken.v: failed as expected"

# Constraints and taps on the placed design, in every mode and corner
early: global-place
	$(SIGNOFF) --early $(PLACED_GP) --out $(SIGNOFF_DIR)/early

# Picture of the placed block
layout-image: place
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_TEXT=$(WORK_HOME)/placed.txt \
	  openroad -exit -no_init -no_splash flow/views/layout_image.tcl
	python3 flow/views/layout_image.py $(WORK_HOME)/placed.txt doc/stch_placed.png 5

# Picture of the routed block, from the hand-off GDS
layout-image-final:
	$(PYTHON_EXE) flow/views/layout_gds.py $(FINAL_RESULTS)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp doc/stch_routed.png

# The test command of continuous integration
ci: bench mutants bist-fault-cases sram-rule-case drc-extra-case antenna-drc-case check-scan-case global-place early check-floorplan check-floorplan-cases check-final-layout-case check-scan ir-floorplan ir-floorplan-case four-state four-state-case
	@echo "ci: every check passed"

# ----------------------------------------------------------------------------
# SRAM enable rule
# ----------------------------------------------------------------------------
.PHONY: sram-rule-case

SRAM_RULE_CASE = $(CURDIR)/build/sram_rule_case
SRAM_MODELS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES      = $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("design.json"))["files"])')
RULE_ERRORS    = $(SRAM_RULE_CASE)/errors.txt

# The bench run with BIST on a copy of the RTL in which the function enable of
# left queue SRAM 1 is stuck at 1 must fail on the SRAM enable rule, at that
# SRAM alone
sram-rule-case:
	rm -rf $(SRAM_RULE_CASE)
	mkdir -p $(SRAM_RULE_CASE)
	cp -r rtl $(SRAM_RULE_CASE)/rtl
	patch -s -d $(SRAM_RULE_CASE) -p1 < tests/cases/sram_function_enable_stuck.patch
	verilator --binary --timing -j 3 -Wno-fatal -DFUNCTIONAL --top-module stch_tb \
	  --Mdir $(SRAM_RULE_CASE)/obj -o stch_tb \
	  $(addprefix $(SRAM_RULE_CASE)/,$(RTL_FILES)) tb/stch_sram_rule_pkg.sv tb/stch_sram_fault_pkg.sv tb/stch_tb.sv \
	  tb/stch_sram_model.sv tb/stch_sram_rule_check.sv \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v > $(SRAM_RULE_CASE)/build.log 2>&1
	$(SRAM_RULE_CASE)/obj/stch_tb +test=bist +period_ns=8.3167 > $(SRAM_RULE_CASE)/bist.log
	@grep "^ERROR" $(SRAM_RULE_CASE)/bist.log > $(RULE_ERRORS) || true
	@grep -q "^BENCH FAIL" $(SRAM_RULE_CASE)/bist.log || { echo "sram_function_enable_stuck.patch: the bench passed"; exit 1; }
	@if grep -v "SRAM stch_tb.dut.u_left_memory.g_slot\[1\].u_sram.u_macro port [AB]: [AB]_MEN 1" $(RULE_ERRORS); then \
	  echo "sram_function_enable_stuck.patch: errors other than the enable rule at left queue SRAM 1"; exit 1; \
	fi
	@head -4 $(RULE_ERRORS)
	@echo "sram_function_enable_stuck.patch: failed on the SRAM enable rule as expected ($$(wc -l < $(RULE_ERRORS)) errors)"

# ----------------------------------------------------------------------------
# BIST result path
# ----------------------------------------------------------------------------
.PHONY: bist-fault-cases

# Sign-off plants each [[fault]] of signoff/stch.toml (BIST compare stuck at
# pass, fail bits of SRAMs 4 and 12 swapped, pass bit blind to the fail map)
# in a copy of the project, and each must fail the failing-SRAM bench run
bist-fault-cases:
	$(SIGNOFF) --only faults --out $(SIGNOFF_DIR)/faults

# ----------------------------------------------------------------------------
# Checks of the hand-off netlist
# ----------------------------------------------------------------------------
.PHONY: scan-shift scan-shift-case four-state-final

FINAL_CHECKS := $(CURDIR)/build/final_checks

# Chains as the final database stitches them, flushed through the final netlist
scan-shift:
	@mkdir -p $(FINAL_CHECKS)
	SCAN_DESIGN=$(FINAL_RESULTS)/6_final.odb SCAN_REPORT=$(FINAL_CHECKS)/scan_chains.txt \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_scan.tcl
	FLOW_HOME=$(FLOW_HOME) tests/scan_shift/run.sh $(FINAL_RESULTS)/6_final.v \
	  $(FINAL_CHECKS)/scan_chains.txt $(FINAL_CHECKS)/scan_shift

# A chain table one flop longer than chain 3 must fail the flush
scan-shift-case: scan-shift
	awk '$$1 == "chain" && $$2 == 3 { $$4 = $$4 + 1 } { print }' $(FINAL_CHECKS)/scan_chains.txt \
	  > $(FINAL_CHECKS)/scan_chains_long.txt
	@if FLOW_HOME=$(FLOW_HOME) tests/scan_shift/run.sh $(FINAL_RESULTS)/6_final.v \
	     $(FINAL_CHECKS)/scan_chains_long.txt $(FINAL_CHECKS)/scan_shift_case > /dev/null 2>&1; then \
	  echo "scan_shift: a wrong chain length passed"; exit 1; \
	fi
	@grep -q "SCAN_SHIFT FAIL" $(FINAL_CHECKS)/scan_shift_case/scan_shift.log
	@echo "scan_shift: failed on a wrong chain length as expected"

four-state-final:
	tests/four_state/run.sh $(FINAL_RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Supply electromigration
# ----------------------------------------------------------------------------
.PHONY: check-supply-em check-supply-em-case

# The hand-off database and SPEF, with the per-instance power of the
# full-occupancy workload from the sign-off run's power check
SUPPLY_EM_DB    ?= $(FINAL_RESULTS)/6_final.odb
SUPPLY_EM_SPEF  ?= $(SUPPLY_EM_DB:.odb=.spef)
SUPPLY_EM_POWER ?= $(CURDIR)/$(SIGNOFF_DIR)/stch/power/instances.tsv
SUPPLY_EM_LOGS   = $(CURDIR)/build/em/logs/ihp-sg13g2/stch/base
SUPPLY_EM_RUN    = SUPPLY_EM_DB=$(SUPPLY_EM_DB) SUPPLY_EM_SPEF=$(SUPPLY_EM_SPEF) SUPPLY_EM_POWER=$(SUPPLY_EM_POWER) \
                   $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                   WORK_HOME=$(CURDIR)/build/em NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/checks/supply_em.tcl

check-supply-em:
	$(SUPPLY_EM_RUN) RUN_LOG_NAME_STEM=supply_em

# The case must make the check fail with the line that its expect line gives
check-supply-em-case:
	@case=tests/cases/supply_em/heavy_logic.tcl; \
	expect=$$(sed -n 's/^# expect: //p' $$case); \
	if SUPPLY_EM_CASE=$(CURDIR)/$$case $(SUPPLY_EM_RUN) RUN_LOG_NAME_STEM=case_heavy_logic >/dev/null 2>&1; then \
	  echo "$$case: the check passed four times the workload power"; exit 1; \
	fi; \
	grep -Eq "$$expect" $(SUPPLY_EM_LOGS)/case_heavy_logic.log || { echo "$$case: no '$$expect' in the log"; exit 1; }; \
	echo "$$case: failed as expected ($$expect)"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
.PHONY: floorplan-views check-tap-access check-tap-access-case views-lef-supply-case

# The GDS and abstract of the floorplan database (variant floorplan_views),
# for the checks below before a routed layout exists. The abstracts stand in
# a folder of their own, since the GDS writer reads every LEF beside the DEF.
FLOORPLAN_VIEWS := $(WORK_HOME)/results/ihp-sg13g2/stch/floorplan_views
LEF_SUPPLY       = openroad -python -exit -no_splash flow/views/lef_supply.py

floorplan-views: floorplan
	mkdir -p $(FLOORPLAN_VIEWS)/lef $(WORK_HOME)/logs/ihp-sg13g2/stch/floorplan_views
	VIEW_DB=$(RESULTS)/2_floorplan.odb VIEW_DEF=$(FLOORPLAN_VIEWS)/6_final.def VIEW_LEF=$(FLOORPLAN_VIEWS)/lef/stch_bloated.lef \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/floorplan_views.tcl > $(FLOORPLAN_VIEWS)/views.log 2>&1
	rm -f $(FLOORPLAN_VIEWS)/6_final.gds
	$(ORFS) FLOW_VARIANT=floorplan_views do-gds > $(FLOORPLAN_VIEWS)/gds.log 2>&1
	test -s $(FLOORPLAN_VIEWS)/6_final.gds
	LEF_SUPPLY_DB=$(RESULTS)/2_floorplan.odb LEF_SUPPLY_IN=$(FLOORPLAN_VIEWS)/lef/stch_bloated.lef \
	  LEF_SUPPLY_OUT=$(FLOORPLAN_VIEWS)/lef/stch.lef $(LEF_SUPPLY)

# A chip strap drawn from outside the outline to each supply pin of the
# filled GDS: the kit's TopMetal2 and TopVia2 rules clean, TM2.bR measured,
# and each strap on its own rail alone (flow/checks/tap_access.py). Before
# a routed layout exists: TAP_ACCESS_GDS=$(FLOORPLAN_VIEWS)/6_final.gds
TAP_ACCESS      = $(CURDIR)/build/tap_access
TAP_ACCESS_GDS ?= $(FINAL_RESULTS)/6_final_fill.gds

check-tap-access:
	$(PYTHON_EXE) flow/checks/tap_access.py $(TAP_ACCESS_GDS) stch $(TAP_ACCESS)/check

# Every case moves or adds a strap and must make the check fail with the
# line that its expect entry gives
check-tap-access-case:
	@mkdir -p $(TAP_ACCESS)
	@for case in tests/cases/tap_access/*.json; do \
	  name=$$(basename $$case .json); \
	  expect=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  status=0; $(PYTHON_EXE) flow/checks/tap_access.py $(TAP_ACCESS_GDS) stch $(TAP_ACCESS)/$$name $$case \
	    > $(TAP_ACCESS)/$$name.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "$$case: the check gave exit status $$status"; exit 1; }; \
	  grep -Eq "$$expect" $(TAP_ACCESS)/$$name.log || { echo "$$case: no '$$expect' in $(TAP_ACCESS)/$$name.log"; exit 1; }; \
	  echo "$$case: failed as expected ($$expect)"; \
	done

# Every case damages the bloated abstract and must stop flow/views/lef_supply.py
# with the line that its expect line gives
LEF_SUPPLY_CASE_DB  ?= $(VIEW_RESULTS)/6_final.odb
LEF_SUPPLY_CASE_LEF ?= $(VIEW_RESULTS)/stch.lef

views-lef-supply-case:
	@mkdir -p $(TAP_ACCESS)/lef_supply
	@for case in tests/cases/lef_supply/*.sed; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(LEF_SUPPLY_CASE_LEF) > $(TAP_ACCESS)/lef_supply/$$name.lef; \
	  rm -f $(TAP_ACCESS)/lef_supply/$$name.out.lef; \
	  log=$(TAP_ACCESS)/lef_supply/$$name.log; \
	  if LEF_SUPPLY_DB=$(LEF_SUPPLY_CASE_DB) LEF_SUPPLY_IN=$(TAP_ACCESS)/lef_supply/$$name.lef \
	       LEF_SUPPLY_OUT=$(TAP_ACCESS)/lef_supply/$$name.out.lef $(LEF_SUPPLY) > $$log 2>&1; then \
	    echo "$$case: lef_supply passed a bad abstract"; exit 1; \
	  fi; \
	  grep -q "$$expect" $$log || { echo "$$case: no '$$expect' in $$log"; exit 1; }; \
	  test ! -e $(TAP_ACCESS)/lef_supply/$$name.out.lef || { echo "$$case: an abstract was written"; exit 1; }; \
	  echo "$$case: lef_supply failed as expected"; \
	done

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# Every stage to the filled GDS, then everything that reads it, side by side
# within the machine's 15 cores (flow/run_parallel.sh; each target's log and
# times in build/signoff/GROUP/):
# - long: the kit's extra DRC rules by windows and its antenna deck, with
#   their failing cases, the longest checks, started first;
# - the sign-off command, on SIGNOFF_CORES cores;
# - views: the hand-off views, then checks: each of the project's checks of
#   the hand-off, CHECK_JOBS at once;
# - after: supply electromigration and its case, which read the sign-off
#   run's workload power, and the view SDC check and its case, which compare
#   with its slack, once the sign-off command has ended.
# Each check runs even where another fails; make signoff fails if any does.
# No check's result depends on how many run at once or on the cores given
# to the sign-off command; the stages before the fill keep their pinned
# thread counts.
SIGNOFF_CORES     = 4
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS     ?=
CHECK_JOBS        = 3
SIGNOFF_LONG      = drc-extra antenna-drc drc-extra-case antenna-drc-case
SIGNOFF_CHECKS    = check-clock-tree check-clock-tree-cases check-final-layout check-final-layout-case \
                    scan-shift scan-shift-case four-state-final fill-timing views-lef-case \
                    check-antenna-margin check-antenna-margin-case check-tap-access check-tap-access-case \
                    views-lef-supply-case
SIGNOFF_AFTER     = check-supply-em check-supply-em-case views-supply check-view-sdc check-view-sdc-case
RUN_PARALLEL      = MAKE="$(MAKE)" flow/run_parallel.sh

signoff: fill
	@mkdir -p $(SIGNOFF_DIR); rm -rf $(SIGNOFF_DIR)/long $(SIGNOFF_DIR)/views $(SIGNOFF_DIR)/checks $(SIGNOFF_DIR)/after; \
	echo "signoff: $$(date +%T) start"; \
	$(RUN_PARALLEL) $(SIGNOFF_DIR)/long 2 $(SIGNOFF_LONG) > $(SIGNOFF_DIR)/long.log 2>&1 & long=$$!; \
	( $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/stch > $(SIGNOFF_DIR)/stch.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/stch.status; echo "signoff: $$(date +%T) sign-off command ended" ) & command=$$!; \
	status=0; \
	$(RUN_PARALLEL) $(SIGNOFF_DIR)/views 1 views || status=1; \
	$(RUN_PARALLEL) $(SIGNOFF_DIR)/checks $(CHECK_JOBS) $(SIGNOFF_CHECKS) || status=1; \
	wait $$command; \
	cat $(SIGNOFF_DIR)/stch.log; \
	test "$$(cat $(SIGNOFF_DIR)/stch.status)" = 0 || { echo "signoff: the sign-off command failed"; status=1; }; \
	$(RUN_PARALLEL) $(SIGNOFF_DIR)/after 2 $(SIGNOFF_AFTER) || status=1; \
	wait $$long || status=1; \
	cat $(SIGNOFF_DIR)/long.log; \
	echo "signoff: $$(date +%T) end, exit status $$status"; \
	exit $$status

# Four-state reset simulation of the synthesized netlist; without a reset
# the same run must fail
.PHONY: four-state four-state-case
four-state: synth
	tests/four_state/run.sh $(RESULTS)/1_2_yosys.v

four-state-case: synth
	@if tests/four_state/run.sh $(RESULTS)/1_2_yosys.v 0 > /dev/null; then \
	  echo "four_state: unknown outputs passed without a reset"; exit 1; \
	fi
	@echo "four_state: failed without a reset as expected"
