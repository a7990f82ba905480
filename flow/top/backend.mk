# rec_top back end: scan, clock tree, routing, report, GDS and views

# lane views by corner; the FF view and the GDS come from the routed lane, and can be
# named on the command line while it is not yet routed. They are read as files and never
# made here, so the lane is built first by its own targets.
LANE_LIB_FF ?= $(dir $(LANE_LIB_SS))rec_lane_FF.lib
# The TT view serves only the clock-pin slew at TT, so the SS view stands in where the lane has none.
LANE_LIB_TT ?= $(firstword $(wildcard $(dir $(LANE_LIB_SS))rec_lane_TT.lib) $(LANE_LIB_SS))
LANE_GDS ?= build/rec_lane/rec_lane.gds
LANE_REPORT ?= build/rec_lane/8_final.txt
TOP_SRAM_LIB := $(KIT_LIB_DIR)/fakeram7_256x256.lib
TOP_SRAM_LEF := $(KIT_LEF_DIR)/fakeram7_256x256.lef
TOP_SDC_FUNC := constraints/rec_top.func.sdc
TOP_SDC_SHIFT := constraints/rec_top.shift.sdc
TOP_SDC_ALL := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)

# scan
TOP_SCAN_CHAINS := 4
TOP_SCAN_BAND := 2.16
TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
TOP_SCAN_LOCKUP := DLLx1_ASAP7_75t_$(PRIMARY_TAG)
TOP_STITCH_SETTINGS = $(TOP_SCAN_CHAINS) $(TOP_SCAN_BAND) $(TOP_SCAN_BUFFER) $(TOP_SCAN_LOCKUP)

# clock tree
# The tree uses SLVT buffers, about a sixth faster than the primary flavour at SS, because
# the clock enters at the corner of a 400 um die and every stage counts against the insertion limit.
TOP_CLOCK_TAG := SL
TOP_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_$(TOP_CLOCK_TAG)
TOP_CTS_BUFFERS := BUFx12f_ASAP7_75t_$(TOP_CLOCK_TAG) BUFx16f_ASAP7_75t_$(TOP_CLOCK_TAG)
TOP_CTS_CLUSTER_SIZE := 20
TOP_CTS_CLUSTER_DIAMETER := 40
# The builder's own delay insertion balances each gated subtree against its register tree, and
# on this top it put the AXI4-Lite registers about 1.1 ns after the clk pin, so it is turned off.
TOP_CTS_OPTIONS := -no_insertion_delay
# The trunk runs from the clk pin down the east column and west along the middle of the
# bank row on M6 and M7 under its own rule. The layers allow no width between the default
# 0.032 um and 0.16 um, so the rule takes 0.16 um with twice the layers' spacing for it.
TRUNK_BUFFER := BUFx24_ASAP7_75t_$(TOP_CLOCK_TAG)
TRUNK_REACH := 200
TRUNK_ROOT_DROP := 1.5
TRUNK_LAYERS := M6 M7
TRUNK_NDR_WIDTH := 0.16
TRUNK_NDR_SPACING := 0.144
# resistance of the trunk's wires in the tree's estimate, as a share of the layers' default
# (flow/top/trunk.tcl gives the reason)
TRUNK_RESISTANCE_SCALE := 1.0
TAP_BUFFER := BUFx16f_ASAP7_75t_$(TOP_CLOCK_TAG)
LANE_GATE_REACH := 5
LANE_GATE_CELL := ICGx4_ASAP7_75t_$(TOP_CLOCK_TAG)
LANE_GATE_CLEARANCE := 2.16
LANE_DELAY_BUFFER := BUFx4f_ASAP7_75t_$(TOP_CLOCK_TAG)
LANE_DELAY_GUESS := 14
# Branches of the top's own registers and gates, by region; the delay that the register
# window needs goes on the branch heads, never on a chain per leaf.
BRANCH_DELAY_BUFFER := BUFx2_ASAP7_75t_R
BRANCH_DELAY_GUESS := 28
GATE_CLASSES := 90 130
GATE_GROUP := 40
GATE_GROUP_LIMIT := 8
GATE_FANOUT_BUFFER := BUFx8_ASAP7_75t_$(TOP_CLOCK_TAG)
GATE_TAP_BUFFER := BUFx4f_ASAP7_75t_$(TOP_CLOCK_TAG)
LEAF_REACH := 20
# registers further apart than this (x plus y, um) under one leaf of the builder take a
# leaf of their own (flow/top/cts.tcl); 0 leaves the builder's leaves as they are. At 20 on
# run 34's placement the split takes the register clock pins' slew at TT to 57.6 ps with
# placement estimates (159.5 ps without), and the flat skew at SS from 162.9 to 184.7 ps.
# In run top_36 the tree stage's hold sessions then cost setup at SS (-191.0 ps after them),
# because the port budgets' reference register was chosen before the parasitics; with the constraints
# read again after them (commit c117c42) the same tree reads -71.3 ps at SS after both hold
# sessions, against -71.4 ps without the split (run top_37).
LEAF_SPLIT_GAP := 20
BALANCE_ROUNDS := 6
# A head's delay buffers stand in a line along its station, this far apart (um), rather than
# in a heap at the head (flow/top/cts.tcl, layout_delays).
DELAY_CHAIN_PITCH := 0.54
# The taps, branch heads and the builder's buffers within STATION_REACH um of a station
# stand this far apart (um) along it, north and south of the trunk in turn
# (flow/top/cts.tcl). Up to run top_38 the spread took only taps and heads within 3 um.
STATION_PITCH := 2.16
STATION_REACH := 6
STATION_SPREAD_NAMES := clock_tap_* clock_branch_* clkbuf_*
# each region's registers north and south of the bank row's middle on branches of their own
REGISTER_SIDES := 1
# the arrival that the neighbours build to, and the lane's register span behind its clk pin
# (SS and FF, from the half-row lane's own clock check in its final report, run lane_14)
PORT_CLOCK_ARRIVAL := 545
LANE_CLOCK_SPAN := SS 246.1 319.1 FF 158.4 199.4
TOP_SRAM_CLOCK_LEAD := 65
TOP_SRAM_GATE_CELL := ICGx4_ASAP7_75t_$(PRIMARY_TAG)
TOP_SRAM_GATE_CLEARANCE := 3.5
TOP_SRAM_CLOCK_REPEATER := BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
# bank taps farther than this (um) get a second repeater
TOP_SRAM_CLOCK_REACH := 100
TOP_HOLD_MARGIN := 5
# Hold repair may use the kit's delay cells, which the shared dont-use list bars; at FF one
# gives several times a buffer's delay, so long hold fixes at the lane edges take fewer cells.
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold sessions, each corners:paths (flow/top/hold.tcl, HOLD_PATHS): clk's paths with SS and
# FF loaded together, so that the repair keeps setup at SS, then lite_clk's paths at SS and
# at FF, each corner alone. Up to run top_40 the stage repaired FF, then SS, each alone, and
# on run 38's route 120 of the 522 endpoints that missed setup at SS had FF's hold buffers
# on their worst path. Top sign-off run 03 read hold misses of 89.4 ps at SS in func (bank
# read data into the crossbar, the ingress queue) and 80.7 ps in shift on run 31's route,
# where this stage repaired FF alone.
TOP_HOLD_SESSIONS := SS+FF:clk SS:lite FF:lite
# Setup repair after the tree and at global route works on the worst fifth of the failing
# endpoints, which keeps each stage's run time bounded while the placed design still misses.
TOP_REPAIR_TNS := 20
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_CLOCK_MIN_LAYER := M6
TOP_CTS_SETTINGS = $(TOP_SRAM_CLOCK_LEAD) $(TOP_SRAM_GATE_CELL) $(TOP_SRAM_GATE_CLEARANCE) \
  $(TOP_SRAM_CLOCK_REPEATER) $(TOP_SRAM_CLOCK_REACH) $(TOP_HOLD_MARGIN) $(TOP_REPAIR_TNS) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) \
  $(TOP_CLOCK_MIN_LAYER) $(DONT_USE) $(TOP_HOLD_CELLS) $(TOP_HOLD_SESSIONS)

# routing, pinned at 10 threads so that runs repeat
TOP_ROUTE_THREADS := 10
# No capacity is held back in global routing: the top's logic sits in channels between
# hardened lanes, and a quarter held back on M2 to M7 (the lane's setting) left 134,739
# gcell overflows after two rounds on run 14's tree, against 5,674 with none.
TOP_ROUTE_ADJUSTMENT := 0
# The detailed route stops after at most 12 passes (0 to 11) and goes on to fill, GDS and
# sign-off with any violations left listed. Up to run top_25 it stopped after three passes,
# since none converged (top_15: 117,385, 89,471 and 87,241; top_25: 50,163, 26,074, 23,404).
# Below about a hundred violations the router turns to its guides-tiles passes, which give
# each violation a worker as large as its net's guide. The trunk's violations then take
# workers along the whole trunk: run top_27 held at 67 violations over two such passes of
# ten minutes, and run top_28's first such pass (pass 12, from 94 violations) ran single-
# threaded for over an hour and was stopped. The violations left go to the cleanup stage
# after the route (7_clean), which routes the nets of each violation's window anew.
TOP_ROUTE_ITERATIONS := 11
# Guides longer than this (um) are cut on the global router's grid before the detailed route,
# the cleanup and the ECO's rounds, so that the guides-tiles passes get workers of this length
# (flow/top/split_guides.tcl); the trunk's M6 guides are 80 um long.
TOP_SPLIT_GUIDES := 10
# The incremental global route after repair ran over 75 minutes in maze routing (run top_14),
# so the whole design is routed globally again instead.
TOP_GRT_AFTER_REPAIR := full
TOP_ROUTE_CONGESTION_ITERATIONS := 20
# The global routes give the worst tenth of the nets by slack precedence in the congestion
# iterations and choose their layers by resistance. On run top_32's tree the plain route left
# 198 of the 1,024 gather-chain hops between pairs 0 to 2 mostly on M2 to M4, round the banks
# through the strips, and read -156.1 ps of setup at SS and -10.83 ns of TNS; with these
# options 167 such hops, -121.8 ps and -2.93 ns. After the stage's repair and its second
# route run 32 read -769.2 ps and -17.56 ns without them, on hops rerouted round the banks,
# and a trial of the same steps with them -37.6 ps and -0.66 ns.
TOP_ROUTE_GRT_OPTIONS := -critical_nets_percentage 10 -resistance_aware
# The global routes count a quarter of the strips' M2 and M4 tracks as taken. With it, the
# global route of run top_35 (run 34's tree) uses 61.8% of what is left in the south strip at
# the boundary of pairs 0 and 1 and 75.6% in the north strip at the row's middle, all layers
# together (M6 alone 92.9% there), and 67.0% of M6 over the banks, against 76.1%, 87.6% and
# 59.4% in run top_33's global route without it (run 32's tree); 16 figures over the budget's
# aims against 24. The chain hops mostly on M2 and M4 fall from 206 (run 34) to 137 of 1,024,
# and setup at SS after the stage's repair reads -21.2 ps and -0.20 ns TNS (run 34: -20.2 ps
# and -0.34 ns). Routed in detail (run top_35), it cleared the strips, but left 368
# violations after pass 11, all at pin channel 0's station and on M6 over the banks beside
# it (x 90 to 120 um, y 160 to 180 um), against run 34's 177 without it, so it is off (0).
TOP_STRIP_ADJUSTMENT := 0
TOP_STRIP_LAYERS := M2 M4
# The share of M5 and M7 that the global route counts as taken over the first 10 um of pair 0's
# east bank, where the gather chain's hops step down into pin channel 0 (flow/top/route.tcl):
# run top_38's route left 55 of its 86 violations there.
TOP_HOP_ADJUSTMENT := 0.5
TOP_HOP_REACH := 10
TOP_HOP_LAYERS := M5 M7
# the setup margin (ps) of the global route's repair (flow/top/route.tcl); 0 up to run top_40
TOP_ROUTE_SETUP_MARGIN := 50
# slew and capacitance repaired on the global route's wires before its setup repair, with
# this margin (percent) under the limits (flow/top/route.tcl gives the reason); off up to
# run top_42
TOP_ROUTE_REPAIR_DESIGN := 1
TOP_ROUTE_SLEW_MARGIN := 20
# The trunk's rule keeps its 0.16 um width through routing, with the 0.072 um spacing that
# M6 and M7 ask of wide wires in place of the tree's 0.144 um.
TOP_TRUNK_ROUTE_SPACING := 0.072
TOP_FILL_CELLS := $(FILL_CELLS)
TOP_ROUTE_SETTINGS = $(TOP_ROUTE_ADJUSTMENT) $(TOP_ROUTE_ITERATIONS) $(TOP_SPLIT_GUIDES) $(TOP_GRT_AFTER_REPAIR) $(TOP_ROUTE_CONGESTION_ITERATIONS) \
  "$(TOP_ROUTE_GRT_OPTIONS)" $(TOP_STRIP_ADJUSTMENT) "$(TOP_STRIP_LAYERS)" $(TOP_HOP_ADJUSTMENT) $(TOP_HOP_REACH) "$(TOP_HOP_LAYERS)" $(TOP_ROUTE_SETUP_MARGIN) $(TOP_ROUTE_REPAIR_DESIGN) $(TOP_ROUTE_SLEW_MARGIN) \
  $(TOP_TRUNK_ROUTE_SPACING) "$(TOP_FILL_CELLS)" $(TOP_TREE_SETTINGS) $(TOP_CTS_SETTINGS)

TOP_CORNER_ENV = SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" TT_LIBS="$(TT_LIBS)" SRAM_LIB=$(TOP_SRAM_LIB) \
  LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_FF=$(LANE_LIB_FF) LANE_LIB_TT=$(LANE_LIB_TT) SDC_FUNC=$(TOP_SDC_FUNC) \
  DONT_USE="$(DONT_USE)" MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) HOLD_MARGIN=$(TOP_HOLD_MARGIN) REPAIR_TNS=$(TOP_REPAIR_TNS) \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PRECIOUS: $(TOP_BUILD)/%.stamp

# stage 5: the top's chains stitched by placement, and the lanes' chains brought out
$(TOP_BUILD)/5_stitch.stamp: FORCE $(TOP_BUILD)/3_place.odb
	@$(STAMP) $@ $(TOP_BUILD)/3_place.odb flow/top/stitch.py -- $(TOP_STITCH_SETTINGS)

$(TOP_BUILD)/5_stitch.odb: $(TOP_BUILD)/5_stitch.stamp
	IN_ODB=$(TOP_BUILD)/3_place.odb OUT_ODB=$@.tmp OUT_CHAINS=$(TOP_BUILD)/scan_chains.tsv SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	  SCAN_BAND=$(TOP_SCAN_BAND) SCAN_BUFFER=$(TOP_SCAN_BUFFER) SCAN_LOCKUP=$(TOP_SCAN_LOCKUP) \
	  $(ORPYTHON) flow/top/stitch.py 2>&1 | tee $(TOP_BUILD)/logs/5_stitch.log
	mv $@.tmp $@

# stage 6: clock tree balanced to the lanes' views, then SRAM clock taps and repair at SS and FF
TOP_TREE_SETTINGS = $(TOP_CTS_ROOT_BUFFER) "$(TOP_CTS_BUFFERS)" $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_CLUSTER_DIAMETER) \
  "$(TOP_CTS_OPTIONS)" $(TRUNK_BUFFER) $(TRUNK_REACH) $(TRUNK_ROOT_DROP) "$(TRUNK_LAYERS)" $(TRUNK_NDR_WIDTH) \
  $(TRUNK_NDR_SPACING) $(TRUNK_RESISTANCE_SCALE) $(TAP_BUFFER) $(LANE_GATE_REACH) $(LANE_GATE_CELL) $(LANE_GATE_CLEARANCE) $(LANE_DELAY_BUFFER) \
  $(LANE_DELAY_GUESS) $(BRANCH_DELAY_BUFFER) $(BRANCH_DELAY_GUESS) "$(GATE_CLASSES)" $(GATE_GROUP) $(GATE_GROUP_LIMIT) \
  $(GATE_FANOUT_BUFFER) $(GATE_TAP_BUFFER) $(LEAF_REACH) $(LEAF_SPLIT_GAP) $(BALANCE_ROUNDS) $(DELAY_CHAIN_PITCH) $(STATION_PITCH) $(STATION_REACH) "$(STATION_SPREAD_NAMES)" $(REGISTER_SIDES) $(PORT_CLOCK_ARRIVAL) "$(LANE_CLOCK_SPAN)" \
  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_CLOCK_MIN_LAYER) $(DONT_USE)

$(TOP_BUILD)/6_1_tree.stamp: FORCE $(TOP_BUILD)/5_stitch.odb | libs
	@$(STAMP) $@ $(TOP_BUILD)/5_stitch.odb flow/top/cts.tcl flow/top/trunk.tcl flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_FUNC) \
	  $(LANE_LIB_SS) $(LANE_LIB_FF) -- $(TOP_TREE_SETTINGS)

$(TOP_BUILD)/6_1_tree.odb: $(TOP_BUILD)/6_1_tree.stamp
	IN_ODB=$(TOP_BUILD)/5_stitch.odb OUT_ODB=$@.tmp CORNERS="SS FF" $(TOP_CORNER_ENV) \
	  CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
	  TRUNK_BUFFER=$(TRUNK_BUFFER) TRUNK_REACH=$(TRUNK_REACH) TRUNK_ROOT_DROP=$(TRUNK_ROOT_DROP) TRUNK_LAYERS="$(TRUNK_LAYERS)" \
	  TRUNK_NDR_WIDTH=$(TRUNK_NDR_WIDTH) TRUNK_NDR_SPACING=$(TRUNK_NDR_SPACING) TRUNK_RESISTANCE_SCALE=$(TRUNK_RESISTANCE_SCALE) TAP_BUFFER=$(TAP_BUFFER) \
	  LANE_GATE_REACH=$(LANE_GATE_REACH) LANE_GATE_CELL=$(LANE_GATE_CELL) LANE_GATE_CLEARANCE=$(LANE_GATE_CLEARANCE) \
	  LANE_DELAY_BUFFER=$(LANE_DELAY_BUFFER) LANE_DELAY_GUESS=$(LANE_DELAY_GUESS) \
	  BRANCH_DELAY_BUFFER=$(BRANCH_DELAY_BUFFER) BRANCH_DELAY_GUESS=$(BRANCH_DELAY_GUESS) GATE_CLASSES="$(GATE_CLASSES)" \
	  GATE_GROUP=$(GATE_GROUP) GATE_GROUP_LIMIT=$(GATE_GROUP_LIMIT) GATE_FANOUT_BUFFER=$(GATE_FANOUT_BUFFER) \
	  GATE_TAP_BUFFER=$(GATE_TAP_BUFFER) LEAF_REACH=$(LEAF_REACH) LEAF_SPLIT_GAP=$(LEAF_SPLIT_GAP) BALANCE_ROUNDS=$(BALANCE_ROUNDS) DELAY_CHAIN_PITCH=$(DELAY_CHAIN_PITCH) STATION_PITCH=$(STATION_PITCH) \
	  STATION_REACH=$(STATION_REACH) STATION_SPREAD_NAMES="$(STATION_SPREAD_NAMES)" \
	  PORT_CLOCK_ARRIVAL=$(PORT_CLOCK_ARRIVAL) LANE_CLOCK_SPAN="$(LANE_CLOCK_SPAN)" REGISTER_SIDES=$(REGISTER_SIDES) \
	  $(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_1_tree.log
	mv $@.tmp $@

# clock arrival at each of the top's registers by branch of the tree, on the tree stage's
# database with placement estimates, one corner a session
$(TOP_BUILD)/reports/tree_%.txt: $(TOP_BUILD)/6_cts.odb flow/top/tree_report.tcl flow/top/corners.tcl flow/top/rc.tcl | libs
	@mkdir -p $(@D)
	IN_ODB=$< OUT=$@ CORNERS=$* $(TOP_CORNER_ENV) $(OPENROAD) flow/top/tree_report.tcl 2>&1 | tee $(TOP_BUILD)/logs/tree_$*.log
	cat $@.summary

.PHONY: top-tree-report
top-tree-report: $(TOP_BUILD)/reports/tree_SS.txt $(TOP_BUILD)/reports/tree_FF.txt

# clock pin slew at the top's registers on a tree database (TOP_SLEW_STAGE), with placement
# estimates, at one corner; the specification's limit is 60 ps at TT
TOP_SLEW_STAGE ?= 6_cts
TOP_SLEW_LIMIT := 60
$(TOP_BUILD)/reports/clock_slew_%.txt: $(TOP_BUILD)/$(TOP_SLEW_STAGE).odb flow/top/tree_slew.tcl flow/top/corners.tcl flow/top/rc.tcl | libs
	@mkdir -p $(@D)
	IN_ODB=$< CORNERS=$* SLEW_LIMIT=$(TOP_SLEW_LIMIT) $(TOP_CORNER_ENV) $(OPENROAD) flow/top/tree_slew.tcl 2>&1 | tee $@.log
	grep '^tree_slew: ' $@.log > $@

.PHONY: top-clock-slew
top-clock-slew: $(TOP_BUILD)/reports/clock_slew_TT.txt

# the chains reordered by clock leaf, so that shift steps stay within a leaf
$(TOP_BUILD)/6_1_restitch.stamp: FORCE $(TOP_BUILD)/6_1_tree.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_1_tree.odb $(TOP_BUILD)/scan_chains.tsv flow/top/restitch.py

$(TOP_BUILD)/6_1_restitch.odb: $(TOP_BUILD)/6_1_restitch.stamp
	IN_ODB=$(TOP_BUILD)/6_1_tree.odb OUT_ODB=$@.tmp IN_CHAINS=$(TOP_BUILD)/scan_chains.tsv \
	  OUT_CHAINS=$(TOP_BUILD)/scan_chains_final.tsv $(ORPYTHON) flow/top/restitch.py 2>&1 | tee $(TOP_BUILD)/logs/6_1_restitch.log
	mv $@.tmp $@

$(TOP_BUILD)/6_cts.stamp: FORCE $(TOP_BUILD)/6_1_restitch.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_1_restitch.odb flow/top/cts_repair.tcl flow/top/hold.tcl flow/top/corners.tcl flow/top/rc.tcl flow/lane/sram_clock.tcl \
	  $(TOP_SDC_ALL) $(LANE_LIB_SS) $(LANE_LIB_FF) -- $(TOP_CTS_SETTINGS)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	IN_ODB=$(TOP_BUILD)/6_1_restitch.odb OUT_ODB=$(TOP_BUILD)/6_2_setup.odb.tmp CORNERS="SS FF" HOLD_REPAIR=0 $(TOP_CORNER_ENV) \
	  SRAM_CLOCK_SCRIPT=flow/lane/sram_clock.tcl SRAM_CLOCK_LEAD=$(TOP_SRAM_CLOCK_LEAD) \
	  SRAM_GATE_CELL=$(TOP_SRAM_GATE_CELL) SRAM_GATE_CLEARANCE=$(TOP_SRAM_GATE_CLEARANCE) \
	  SRAM_CLOCK_REPEATER=$(TOP_SRAM_CLOCK_REPEATER) SRAM_CLOCK_REACH=$(TOP_SRAM_CLOCK_REACH) $(OPENROAD) flow/top/cts_repair.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_cts.log
	mv $(TOP_BUILD)/6_2_setup.odb.tmp $(TOP_BUILD)/6_2_setup.odb
	cp $(TOP_BUILD)/6_2_setup.odb $(TOP_BUILD)/6_3_hold.odb
	for session in $(TOP_HOLD_SESSIONS); do \
	  corners=$$(echo $${session%%:*} | tr + ' '); paths=$${session##*:}; \
	  IN_ODB=$(TOP_BUILD)/6_3_hold.odb OUT_ODB=$(TOP_BUILD)/6_3_hold.odb.tmp CORNERS="$$corners" HOLD_PATHS=$$paths \
	    HOLD_CELLS="$(TOP_HOLD_CELLS)" $(TOP_CORNER_ENV) \
	    $(OPENROAD) flow/top/hold.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_3_hold_$$(echo $$session | tr +: __).log; \
	  test -f $(TOP_BUILD)/6_3_hold.odb.tmp || exit 1; \
	  mv $(TOP_BUILD)/6_3_hold.odb.tmp $(TOP_BUILD)/6_3_hold.odb; \
	done
	mv $(TOP_BUILD)/6_3_hold.odb $@

# stage 7: global route, repair at SS and FF, detailed route, antennas and fill
$(TOP_BUILD)/7_route.stamp: FORCE $(TOP_BUILD)/6_cts.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_cts.odb flow/top/route.tcl flow/top/split_guides.tcl flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL) \
	  $(LANE_LIB_SS) $(LANE_LIB_FF) -- $(TOP_ROUTE_SETTINGS)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.stamp
	mkdir -p $(TOP_BUILD)/reports
	IN_ODB=$(TOP_BUILD)/6_cts.odb OUT_ODB=$@.tmp GRT_ODB=$(TOP_BUILD)/7_grt.odb REPORT=$(TOP_BUILD)/reports/7_route \
	  CORNERS="SS FF" HOLD_REPAIR=0 $(TOP_CORNER_ENV) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  GRT_AFTER_REPAIR=$(TOP_GRT_AFTER_REPAIR) \
	  ROUTE_CONGESTION_ITERATIONS=$(TOP_ROUTE_CONGESTION_ITERATIONS) ROUTE_GRT_OPTIONS="$(TOP_ROUTE_GRT_OPTIONS)" \
	  STRIP_ADJUSTMENT=$(TOP_STRIP_ADJUSTMENT) STRIP_LAYERS="$(TOP_STRIP_LAYERS)" \
	  HOP_ADJUSTMENT=$(TOP_HOP_ADJUSTMENT) HOP_REACH=$(TOP_HOP_REACH) HOP_LAYERS="$(TOP_HOP_LAYERS)" \
	  ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) ROUTE_REPAIR_DESIGN=$(TOP_ROUTE_REPAIR_DESIGN) \
	  ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) TRUNK_ROUTE_SPACING=$(TOP_TRUNK_ROUTE_SPACING) \
	  FILL_CELLS="$(TOP_FILL_CELLS)" SPLIT_GUIDES=$(TOP_SPLIT_GUIDES) \
	  openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/top/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_route.log
	mv $@.def $(TOP_BUILD)/7_route.def
	mv $@.tmp $@

# stage 7c: cleanup of the violations that the detailed route left. The nets with wires in
# a window of TOP_CLEAN_REACH around each violation lose their wires and are routed anew
# from the route's saved detailed route (before fill), and the router repairs what is left
# (flow/top/clean_nets.py, flow/top/route_clean.tcl); the trunk keeps its wires, straightened
# first as below, and is mended in place. Run top_27 held 67 violations in its last passes, 46 of them in one
# cluster of CRC cells at the north strip's west end and 8 at two jogs of the trunk.
TOP_CLEAN_REACH := 1.0
# Once fewer than about a hundred violations are left the router turns to its guides-tiles
# passes, which took about ten minutes each over the whole die in runs top_27 and top_28
# (from pass 13 and pass 12 on) and removed 6 of 73 violations in run 27. The cleanup starts
# from under a hundred, so it stops after six passes (0 to 5), and the ECO's rounds, which
# route more nets, after nine (0 to 8).
TOP_CLEAN_ITERATIONS := 5
TOP_CLEAN_ROUNDS := 4
# The cells inside the windows are spread first: two sites of padding on each side, moved
# by at most 10 um, their nets routed again globally.
TOP_CLEAN_PADDING := 2
TOP_CLEAN_DISPLACEMENT := 10
# Before that the trunk's M6 detours of one or two tracks, which break the M6 rule that a
# shape be a rectangle and which the router's repair passes keep (run top_25's routed
# database has three, runs top_27 and top_28 left 8 such violations), are put back on the
# wire's own track where no other net's shape, the rerouted nets aside, is within the wide
# wire's spacing of 0.072 um (flow/top/straighten_trunk.py).
TOP_STRAIGHTEN_SHIFT := 0.128
TOP_STRAIGHTEN_CLEARANCE := 0.072
TOP_CLEAN_SETTINGS = $(TOP_CLEAN_REACH) $(TOP_CLEAN_ITERATIONS) $(TOP_SPLIT_GUIDES) "$(TOP_FILL_CELLS)" $(TOP_CLEAN_PADDING) \
  $(TOP_CLEAN_DISPLACEMENT) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_CLOCK_MIN_LAYER) $(TOP_ROUTE_ADJUSTMENT) \
  $(TOP_STRAIGHTEN_SHIFT) $(TOP_STRAIGHTEN_CLEARANCE)

$(TOP_BUILD)/7_clean.stamp: FORCE $(TOP_BUILD)/7_route.odb
	@$(STAMP) $@ $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/reports/7_route.drc.rpt flow/top/clean_nets.py \
	  flow/top/straighten_trunk.py flow/top/route_clean.tcl flow/top/split_guides.tcl -- $(TOP_CLEAN_SETTINGS)

$(TOP_BUILD)/7_clean.odb: $(TOP_BUILD)/7_clean.stamp
	$(PYTHON) flow/top/clean_nets.py $(TOP_BUILD)/7_route.def $(TOP_BUILD)/reports/7_route.drc.rpt $(TOP_CLEAN_REACH) \
	  $(TOP_BUILD)/7_clean_nets.txt
	IN_ODB=$(TOP_BUILD)/reports/7_route.droute.odb OUT_ODB=$(TOP_BUILD)/7_straight.odb DEF_FILE=$(TOP_BUILD)/7_route.def \
	  NETS_FILE=$(TOP_BUILD)/7_clean_nets.txt REPORT=$(TOP_BUILD)/reports/7_straight.txt \
	  MAX_SHIFT=$(TOP_STRAIGHTEN_SHIFT) CLEARANCE=$(TOP_STRAIGHTEN_CLEARANCE) \
	  $(ORPYTHON) flow/top/straighten_trunk.py > $(TOP_BUILD)/logs/7_straight.log 2>&1 || { cat $(TOP_BUILD)/logs/7_straight.log; exit 1; }
	tail -n 1 $(TOP_BUILD)/logs/7_straight.log
	for round in $$(seq 1 $(TOP_CLEAN_ROUNDS)); do \
	  IN_ODB=$(TOP_BUILD)/7_straight.odb OUT_ODB=$@.tmp NETS_FILE=$(TOP_BUILD)/7_clean_nets.txt ROUND=$$round SKIP_EMPTY=1 \
	    ROUND_LOG=$(TOP_BUILD)/logs/7_clean_$$round.drt.log REPORT=$(TOP_BUILD)/reports/7_clean.drc.rpt \
	    ROUTE_ITERATIONS=$(TOP_CLEAN_ITERATIONS) FILL_CELLS="$(TOP_FILL_CELLS)" THREADS=$(TOP_ROUTE_THREADS) \
	    SPREAD_PADDING=$(TOP_CLEAN_PADDING) SPREAD_DISPLACEMENT=$(TOP_CLEAN_DISPLACEMENT) SPLIT_GUIDES=$(TOP_SPLIT_GUIDES) \
	    WINDOWS_FILE=$(TOP_BUILD)/7_clean_nets.txt.windows MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
	    openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/top/route_clean.tcl \
	    > $(TOP_BUILD)/logs/7_clean_$$round.log 2>&1; status=$$?; \
	  tail -n 5 $(TOP_BUILD)/logs/7_clean_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then echo "clean: detailed routing round $$round failed"; exit 1; fi; \
	done; test -f $@.tmp || { echo "clean: no finished round in $(TOP_CLEAN_ROUNDS)"; exit 1; }
	mv $@.def $(TOP_BUILD)/7_clean.def
	mv $@.tmp $@

.PHONY: top-cleanup
top-cleanup: $(TOP_BUILD)/7_clean.odb

# stage 8: timing and electrical ECO on the routed top, as the lane's first ECO runs it,
# with the sign-off command's parasitics of the routed database. flow/lane/eco.tcl reads
# the top's corners (CORNERS_TCL) and buffers only the input ports that meet logic other
# than buffers and registers, as sign-off's electrical check asks (the top's port registers
# stand in the columns and the channel beside their pins); it repairs slew and capacitance, upsizes
# slow clock drivers, repairs setup and then hold in func and shift at SS, and
# routes the touched nets globally. flow/top/route_clean.tcl routes them in detail, a round
# a session. The threshold swap and repair then ends the stage without changing a wire.
TOP_ECO_SPEF_DIR ?= build/signoff/rec_top_spef/parasitics

# The estimates' wire resistance and capacitance per layer, fitted to sign-off's extraction of
# a routed top: `make top-rc-fit` rewrites the committed flow/top/rc.tcl from the route's DEF
# and the SPEF that the ECO reads (flow/top/rc_fit.py), with the extraction's cut resistance
# (the platform's via figures, as sign-off sets them).
TOP_RC_ROUTE ?= 7_route
TOP_RC_SOURCE ?= $(TOP_BUILD)/$(TOP_RC_ROUTE).def
TOP_RC_CUTS := V1=17.2 V2=17.2 V3=17.2 V4=11.8 V5=11.8 V6=8.2 V7=8.2 V8=6.3
.PHONY: top-rc-fit
top-rc-fit: $(TOP_BUILD)/$(TOP_RC_ROUTE).odb $(TOP_ECO_SPEF_DIR)/SS.spef flow/top/rc_fit.py
	$(PYTHON) flow/top/rc_fit.py $(TOP_BUILD)/$(TOP_RC_ROUTE).def $(TOP_ECO_SPEF_DIR)/SS.spef flow/top/rc.tcl \
	  $(addprefix --cut ,$(TOP_RC_CUTS)) --source "$(TOP_RC_SOURCE)"


# The global route's estimate of every signal net's wire capacitance with flow/top/rc.tcl,
# and its ratio to sign-off's extraction of the detailed route of the same netlist
# (`make top-rc-scale`, which writes a scaled copy of rc.tcl to the reports and leaves the
# committed one alone). On run top_40 the ratio was 1.004 in sum over 9,939 nets of 5 fF or
# more, 1.08 on the gather chain's hops (90th percentile 1.27), so no scale is applied.
$(TOP_BUILD)/reports/rc_estimate.tsv: $(TOP_BUILD)/7_grt.odb flow/top/rc_scale.tcl flow/top/corners.tcl flow/top/rc.tcl | libs
	@mkdir -p $(@D)
	IN_ODB=$< OUT=$@ CORNERS=SS $(TOP_CORNER_ENV) $(OPENROAD) flow/top/rc_scale.tcl 2>&1 | tee $(TOP_BUILD)/logs/rc_scale.log
	test -f $@

.PHONY: top-rc-scale
top-rc-scale: $(TOP_BUILD)/reports/rc_estimate.tsv $(TOP_ECO_SPEF_DIR)/SS.spef flow/top/rc_fit.py
	$(PYTHON) flow/top/rc_fit.py scale flow/top/rc.tcl $< $(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_BUILD)/reports/rc_scaled.tcl

# The ECO reads the route's database. On run top_31 the cleanup took the route's 199
# violations to 1,791, so it is no longer on the way to sign-off; TOP_ECO_INPUT=7_clean
# makes the ECO read its database.
TOP_ECO_INPUT ?= 7_route
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_CLOCK_SLEW := 57
TOP_ECO_CLOCK_UPSIZE := BUFx12f_ASAP7_75t_$(PRIMARY_TAG) BUFx16f_ASAP7_75t_$(PRIMARY_TAG) BUFx24_ASAP7_75t_$(PRIMARY_TAG)
TOP_ECO_PADDING := 1
TOP_ECO_PORT_BUFFER := BUFx4_ASAP7_75t_$(PRIMARY_TAG)
# cells that count as a port's buffer: at inputs, the loads; at outputs, the driver
# A port that meets a register needs one too: after run top_38's ECO, which left such ports
# alone (1), sign-off's check named 17 of them (s_axil_aresetn and the scan inputs).
TOP_ECO_PORT_SKIP_REGISTERS := 0
TOP_ECO_PORT_BUFFER_CELLS := BUF* HB*
TOP_ECO_PORT_OUTPUT_CELLS := BUF* HB* INV*
# The ECO's session loads SS alone. With SS and FF loaded, OpenSTA gave lite_clk's launch
# at SS the FF corner's cell delays, and on run top_35's route the session read hold
# -143.5 ps at SS and -196.4 ps at FF on clk to lite_clk crossings (u_regs/steer_table to
# u_regs/steer), against -8.1 ps at SS in a session with SS alone, as sign-off reads it.
TOP_ECO_CORNERS := SS
# The top's ECO leaves slew and capacitance to the global route's repair and sizes cells for
# setup without new buffers (flow/lane/eco.tcl gives run top_38's reason).
TOP_ECO_REPAIR_DESIGN := 0
TOP_ECO_SETUP_OPTIONS := -skip_buffering -skip_gate_cloning
TOP_ECO_ROUTE_ROUNDS := 8
# The lane's ECO rounds allow 64 passes; the top's stop after nine, for the reason given
# at the cleanup.
TOP_ECO_ROUTE_ITERATIONS := 8
TOP_VT_MARGIN := 20
TOP_VT_REPAIR_MARGIN := 5
TOP_ECO_SETTINGS = $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CLOCK_SLEW) "$(TOP_ECO_CLOCK_UPSIZE)" \
  $(TOP_ECO_PADDING) "$(TOP_FILL_CELLS)" $(TOP_ECO_PORT_BUFFER) "$(TOP_ECO_CORNERS)" "$(TOP_ECO_PORT_BUFFER_CELLS)" "$(TOP_ECO_PORT_OUTPUT_CELLS)" $(TOP_ECO_PORT_SKIP_REGISTERS) \
  $(TOP_ECO_REPAIR_DESIGN) "$(TOP_ECO_SETUP_OPTIONS)"

$(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef &: $(TOP_BUILD)/$(TOP_ECO_INPUT).odb
	signoff run signoff/rec_top.toml --only parasitics -D final=$(TOP_ECO_INPUT) --out $(patsubst %/,%,$(dir $(TOP_ECO_SPEF_DIR)))
	@test -f $(TOP_ECO_SPEF_DIR)/SS.spef -a -f $(TOP_ECO_SPEF_DIR)/FF.spef || { echo "eco: no parasitics in $(TOP_ECO_SPEF_DIR)"; exit 1; }

$(TOP_BUILD)/8_eco.stamp: FORCE $(TOP_BUILD)/$(TOP_ECO_INPUT).odb $(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef
	@$(STAMP) $@ $(TOP_BUILD)/$(TOP_ECO_INPUT).odb $(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef flow/lane/eco.tcl \
	  flow/top/fix_trunk.py flow/top/trunk_wire.py \
	  flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL) $(LANE_LIB_SS) $(LANE_LIB_FF) -- $(TOP_ECO_SETTINGS)

$(TOP_BUILD)/8_eco_grt.odb: $(TOP_BUILD)/8_eco.stamp | libs
	IN_ODB=$(TOP_BUILD)/$(TOP_ECO_INPUT).odb OUT_ODB=$@.tmp SPEF_DIR=$(TOP_ECO_SPEF_DIR) CORNERS_TCL=flow/top/corners.tcl CORNERS="$(TOP_ECO_CORNERS)" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_PORT_BUFFER=$(TOP_ECO_PORT_BUFFER) ECO_PORT_SKIP_REGISTERS=$(TOP_ECO_PORT_SKIP_REGISTERS) ECO_PORT_BUFFER_CELLS="$(TOP_ECO_PORT_BUFFER_CELLS)" \
	  ECO_PORT_OUTPUT_CELLS="$(TOP_ECO_PORT_OUTPUT_CELLS)" ECO_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN) \
	  ECO_SETUP_OPTIONS="$(TOP_ECO_SETUP_OPTIONS)" ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_UPSIZE="$(TOP_ECO_CLOCK_UPSIZE)" ECO_PADDING=$(TOP_ECO_PADDING) \
	  ECO_NEIGHBOUR_REACH=0 THREADS=$(TOP_ROUTE_THREADS) $(TOP_CORNER_ENV) \
	  openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/lane/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_eco.log
	IN_ODB=$@.tmp OUT_ODB=$@.tmp DEF_FILE=$(TOP_BUILD)/$(TOP_ECO_INPUT).def \
	  $(ORPYTHON) flow/top/fix_trunk.py fix 2>&1 | tee $(TOP_BUILD)/logs/8_eco_trunk.log
	mv $@.tmp $@

# Before each ECO's rounds the trunk's wires are written back from the route's DEF as
# FIXED, so that the router's repair passes never rip them up, with a guard rectangle over
# each wide segment, because the router reads a segment from the database at the layer's
# default width (flow/top/trunk_wire.py, guard_items). After the rounds the trunk, guards
# and all, is held against the route's, then the guards come off and the DEF is written
# again. The ECO also stops if it would change a cell on a trunk net (flow/lane/eco.tcl).

# the detailed-routing rounds of an ECO whose databases are named $(1)_grt and $(1)_route
define top_eco_rounds
	rm -f $(TOP_BUILD)/$(1)_nets.txt
	for round in $$(seq 1 $(TOP_ECO_ROUTE_ROUNDS)); do \
	  IN_ODB=$(TOP_BUILD)/$(1)_grt.odb OUT_ODB=$@.tmp NETS_FILE=$(TOP_BUILD)/$(1)_nets.txt ROUND=$$round \
	    ROUND_LOG=$(TOP_BUILD)/logs/$(1)_route_$$round.drt.log REPORT=$(TOP_BUILD)/reports/$(1)_route.drc.rpt \
	    ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) FILL_CELLS="$(TOP_FILL_CELLS)" SPLIT_GUIDES=$(TOP_SPLIT_GUIDES) \
	    THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/top/route_clean.tcl \
	    > $(TOP_BUILD)/logs/$(1)_route_$$round.log 2>&1; status=$$?; \
	  tail -n 5 $(TOP_BUILD)/logs/$(1)_route_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then echo "eco: detailed routing round $$round failed"; exit 1; fi; \
	done; test -f $@.tmp || { echo "eco: no clean round in $(TOP_ECO_ROUTE_ROUNDS)"; exit 1; }
	IN_ODB=$@.tmp DEF_FILE=$(TOP_BUILD)/$(TOP_ECO_INPUT).def ECO_DEF=$@.def REPORT=$(TOP_BUILD)/reports/$(1)_trunk.rpt \
	  $(ORPYTHON) flow/top/fix_trunk.py check 2>&1 | tee $(TOP_BUILD)/logs/$(1)_trunk.log
	IN_ODB=$@.tmp OUT_ODB=$@.tmp DEF_FILE=$(TOP_BUILD)/$(TOP_ECO_INPUT).def OUT_DEF=$@.def \
	  $(ORPYTHON) flow/top/fix_trunk.py restore 2>&1 | tee -a $(TOP_BUILD)/logs/$(1)_trunk.log
	mv $@.def $(TOP_BUILD)/$(1)_route.def
	mv $@.tmp $@
endef

$(TOP_BUILD)/8_eco_route.odb: $(TOP_BUILD)/8_eco_grt.odb flow/top/route_clean.tcl flow/top/split_guides.tcl flow/top/fix_trunk.py flow/top/trunk_wire.py
	$(call top_eco_rounds,8_eco)

# The second ECO repairs hold alone at FF, in a session with FF alone, on the first ECO's
# route and sign-off's parasitics of it: the first ECO's session loads SS alone (above), and
# on run top_38's route before any ECO hold missed by up to 9.8 ps at FF in shift on 36
# endpoints and by 4.0 ps in func on 19, where SS met. Its session sees setup at FF only.
TOP_ECO2_SPEF_DIR ?= build/signoff/rec_top_eco_spef/parasitics
TOP_ECO2_HOLD_MARGIN := 5
TOP_ECO2_SETTINGS = $(TOP_ECO2_HOLD_MARGIN) $(TOP_ECO_PADDING)

$(TOP_ECO2_SPEF_DIR)/FF.spef: $(TOP_BUILD)/8_eco_route.odb
	signoff run signoff/rec_top.toml --only parasitics -D final=8_eco_route --out $(patsubst %/,%,$(dir $(TOP_ECO2_SPEF_DIR)))
	@test -f $@ || { echo "eco2: no parasitics in $(TOP_ECO2_SPEF_DIR)"; exit 1; }

$(TOP_BUILD)/8_eco2.stamp: FORCE $(TOP_BUILD)/8_eco_route.odb $(TOP_ECO2_SPEF_DIR)/FF.spef
	@$(STAMP) $@ $(TOP_BUILD)/8_eco_route.odb $(TOP_ECO2_SPEF_DIR)/FF.spef flow/lane/eco.tcl \
	  flow/top/fix_trunk.py flow/top/trunk_wire.py flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL) $(LANE_LIB_FF) -- $(TOP_ECO2_SETTINGS)

$(TOP_BUILD)/8_eco2_grt.odb: $(TOP_BUILD)/8_eco2.stamp | libs
	IN_ODB=$(TOP_BUILD)/8_eco_route.odb OUT_ODB=$@.tmp SPEF_DIR=$(TOP_ECO2_SPEF_DIR) CORNERS_TCL=flow/top/corners.tcl CORNERS=FF \
	  ECO_STEPS=hold ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) ECO_PADDING=$(TOP_ECO_PADDING) ECO_NEIGHBOUR_REACH=0 \
	  THREADS=$(TOP_ROUTE_THREADS) $(TOP_CORNER_ENV) \
	  openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/lane/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_eco2.log
	IN_ODB=$@.tmp OUT_ODB=$@.tmp DEF_FILE=$(TOP_BUILD)/$(TOP_ECO_INPUT).def \
	  $(ORPYTHON) flow/top/fix_trunk.py fix 2>&1 | tee $(TOP_BUILD)/logs/8_eco2_trunk.log
	mv $@.tmp $@

$(TOP_BUILD)/8_eco2_route.odb: $(TOP_BUILD)/8_eco2_grt.odb flow/top/route_clean.tcl flow/top/split_guides.tcl flow/top/fix_trunk.py flow/top/trunk_wire.py
	$(call top_eco_rounds,8_eco2)

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/8_eco2_route.odb flow/common/vt_swap.tcl flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL) | libs
	IN_ODB=$< OUT_ODB=$@.tmp VT_MARGIN=$(TOP_VT_MARGIN) VT_REPAIR=1 VT_REPAIR_MARGIN=$(TOP_VT_REPAIR_MARGIN) \
	  CORNERS_TCL=flow/top/corners.tcl CORNERS="SS FF" THREADS=$(TOP_ROUTE_THREADS) $(TOP_CORNER_ENV) \
	  openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit flow/common/vt_swap.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_eco_vt.log
	mv $@.def $(TOP_BUILD)/8_eco.def
	mv $@.tmp $@

.PHONY: top-eco
top-eco: $(TOP_BUILD)/8_eco.odb

# the top's final database, which the report, the GDS, the views and sign-off read
TOP_FINAL := 8_eco

# routed layout picture
$(TOP_BUILD)/7_route.png: $(TOP_BUILD)/7_route.odb flow/common/picture.py
	IN_ODB=$< OUT_PNG=$@ $(ORPYTHON) flow/common/picture.py 2>&1 | tee $(TOP_BUILD)/logs/7_route.png.log

# stage 8: extracted timing in each mode at SS and FF, one corner and one mode a session,
# and the clock pin slew at TT
TOP_FINAL_RUNS := func_SS func_FF shift_SS shift_FF func_TT
TOP_FINAL_DEPS = $(TOP_BUILD)/$(TOP_FINAL).odb flow/top/final.tcl flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL)

# the first session extracts and writes the SPEF that the later ones read
$(TOP_BUILD)/8_final.txt: $(TOP_FINAL_DEPS) | libs
	rm -f $(TOP_BUILD)/rec_top.spef
	mkdir -p $(TOP_BUILD)/reports
	for run in $(TOP_FINAL_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; sdc=$(TOP_SDC_FUNC); \
	  if [ $$mode = shift ]; then sdc=$(TOP_SDC_SHIFT); fi; \
	  IN_ODB=$(TOP_BUILD)/$(TOP_FINAL).odb REPORT=$(TOP_BUILD)/reports/8_final_$$run SPEF=$(TOP_BUILD)/rec_top.spef \
	    MODE=$$mode CORNERS=$$corner SDC=$$sdc LANE_REPORT=$(LANE_REPORT) $(TOP_CORNER_ENV) \
	    $(OPENROAD) flow/top/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_final_$$run.log || exit 1; \
	done
	cat $(foreach run,$(TOP_FINAL_RUNS),$(TOP_BUILD)/reports/8_final_$(run).txt) > $@
	cat $@

# GDS from the routed DEF, with the kit's cell layouts and the lane's GDS merged in;
# the SRAMs have no layout and stay black boxes
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SRAM_LEF) $(LANE_LEF)
TOP_CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds) $(LANE_GDS)

$(TOP_BUILD)/rec_top.gds: $(TOP_BUILD)/$(TOP_FINAL).odb flow/lane/gds.py
	@test -f $(LANE_GDS) || { echo "top-gds: $(LANE_GDS) is missing; run make lane-gds first"; exit 1; }
	IN_DEF=$(TOP_BUILD)/$(TOP_FINAL).def OUT_GDS=$@.tmp TOP=rec_top TECH_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(TOP_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" ALLOW_EMPTY="fakeram.*" \
	  $(PYTHON) flow/lane/gds.py 2>&1 | tee $(TOP_BUILD)/logs/9_gds.log
	mv $@.tmp $@

# hand-off views: abstract, Liberty at SS and FF each in a session of its own, netlist and SPEF
$(TOP_BUILD)/rec_top.lef: $(TOP_BUILD)/$(TOP_FINAL).odb flow/top/abstract.tcl
	IN_ODB=$< OUT=$@ VIEW=lef $(OPENROAD) flow/top/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/abstract_lef.log

$(TOP_BUILD)/rec_top.v: $(TOP_BUILD)/$(TOP_FINAL).odb flow/top/abstract.tcl
	IN_ODB=$< OUT=$@ VIEW=netlist $(OPENROAD) flow/top/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/abstract_netlist.log

$(TOP_BUILD)/rec_top_%.lib: $(TOP_BUILD)/8_final.txt flow/top/abstract.tcl flow/top/corners.tcl flow/top/rc.tcl $(TOP_SDC_ALL) | libs
	IN_ODB=$(TOP_BUILD)/$(TOP_FINAL).odb OUT=$@ VIEW=lib CORNERS=$* SPEF=$(TOP_BUILD)/rec_top.spef $(TOP_CORNER_ENV) \
	  $(OPENROAD) flow/top/abstract.tcl 2>&1 | tee $(TOP_BUILD)/logs/abstract_$*.log

.PHONY: top-stitch top-tree top-cts top-route top-report top-gds top-views
top-stitch: $(TOP_BUILD)/5_stitch.odb
top-tree: $(TOP_BUILD)/6_1_tree.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.png
top-report: $(TOP_BUILD)/8_final.txt
top-gds: $(TOP_BUILD)/rec_top.gds
top-views: $(TOP_BUILD)/rec_top.lef $(TOP_BUILD)/rec_top_SS.lib $(TOP_BUILD)/rec_top_FF.lib $(TOP_BUILD)/rec_top.v
