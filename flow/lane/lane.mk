# Lane partition flow

LANE := build/rec_lane
LANE_NETLIST := build/synth/rec_lane.v
LANE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
LANE_SDC_FUNC := constraints/rec_lane.func.sdc
LANE_SDC_SHIFT := constraints/rec_lane.shift.sdc
LANE_SDC_ALL := $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) constraints/rec_lane.common.sdc

# floorplan
LANE_FLOORPLAN_ENV = LEFS="$(LANE_LEFS)" NETLIST=$(LANE_NETLIST) OUT_ODB=$@ TAP_CELL=$(TAP_CELL) \
  M5_STRAP_WIDTH=$(M5_STRAP_WIDTH) M5_STRAP_SPACING=$(M5_STRAP_SPACING) \
  M5_STRAP_PITCH=$(M5_STRAP_PITCH) M5_STRAP_OFFSET=$(M5_STRAP_OFFSET)

# power grid
M5_STRAP_WIDTH := 0.12
M5_STRAP_SPACING := 0.072
M5_STRAP_PITCH := 5.4
M5_STRAP_OFFSET := 0.3
M6_STRAP_WIDTH := 0.288
M6_STRAP_SPACING := 0.096
M6_STRAP_PITCH := 5.4
M6_STRAP_OFFSET := 0.513
LANE_PDN_SETTINGS = $(M5_STRAP_WIDTH) $(M5_STRAP_SPACING) $(M5_STRAP_PITCH) $(M5_STRAP_OFFSET) \
  $(M6_STRAP_WIDTH) $(M6_STRAP_SPACING) $(M6_STRAP_PITCH) $(M6_STRAP_OFFSET)
export M5_STRAP_WIDTH M5_STRAP_SPACING M5_STRAP_PITCH M5_STRAP_OFFSET
export M6_STRAP_WIDTH M6_STRAP_SPACING M6_STRAP_PITCH M6_STRAP_OFFSET

# placement
PLACE_DENSITY := 0.62
CELL_PAD := 1
TIMING_DRIVEN := 1
ROUTABILITY_DRIVEN := 1
REPAIR_TIMING := 1
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER := M4
MAX_ROUTING_LAYER := M6
LANE_PLACE_SETTINGS = $(PLACE_DENSITY) $(CELL_PAD) $(TIMING_DRIVEN) $(ROUTABILITY_DRIVEN) $(REPAIR_TIMING) \
  $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE)
LANE_PLACE_ENV = SS_LIBS="$(SS_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) DONT_USE="$(DONT_USE)" \
  PLACE_DENSITY=$(PLACE_DENSITY) CELL_PAD=$(CELL_PAD) TIMING_DRIVEN=$(TIMING_DRIVEN) \
  ROUTABILITY_DRIVEN=$(ROUTABILITY_DRIVEN) REPAIR_TIMING=$(REPAIR_TIMING) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

.PRECIOUS: $(LANE)/%.stamp

# stage 2: floorplan, macros, pins and taps
$(LANE)/2_floorplan.stamp: FORCE $(LANE_NETLIST)
	@$(STAMP) $@ $(LANE_NETLIST) flow/lane/floorplan.py flow/lane/plan.py -- "$(LANE_LEFS)" $(TAP_CELL) $(LANE_PDN_SETTINGS)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	$(LANE_FLOORPLAN_ENV) $(ORPYTHON) flow/lane/floorplan.py 2>&1 | tee $(LANE)/2_floorplan.log

# stage 3: power grid
$(LANE)/3_pdn.stamp: FORCE $(LANE)/2_floorplan.odb
	@$(STAMP) $@ $(LANE)/2_floorplan.odb flow/lane/pdn.tcl -- $(LANE_PDN_SETTINGS)

$(LANE)/3_pdn.odb: $(LANE)/3_pdn.stamp
	IN_ODB=$(LANE)/2_floorplan.odb OUT_ODB=$@ $(OPENROAD) flow/lane/pdn.tcl 2>&1 | tee $(LANE)/3_pdn.log

# stage 4: scan flop swap and clock-gate test enables
$(LANE)/4_scan.stamp: FORCE $(LANE)/3_pdn.odb
	@$(STAMP) $@ $(LANE)/3_pdn.odb flow/lane/scan.py flow/lane/plan.py

$(LANE)/4_scan.odb: $(LANE)/4_scan.stamp
	IN_ODB=$(LANE)/3_pdn.odb OUT_ODB=$@ $(ORPYTHON) flow/lane/scan.py 2>&1 | tee $(LANE)/4_scan.log

# stage 5: placement, repair and the layout picture
$(LANE)/5_place.stamp: FORCE $(LANE)/4_scan.odb $(SS_LIBS)
	@$(STAMP) $@ $(LANE)/4_scan.odb flow/lane/place.tcl $(LANE_SDC_ALL) -- $(LANE_PLACE_SETTINGS) "$(SS_LIBS)"

$(LANE)/5_place.odb: $(LANE)/5_place.stamp
	IN_ODB=$(LANE)/4_scan.odb OUT_ODB=$@.tmp REPORT=$(LANE)/5_place $(LANE_PLACE_ENV) \
	  $(OPENROAD) flow/lane/place.tcl 2>&1 | tee $(LANE)/5_place.log
	grep -E '^Total +[0-9]' $(LANE)/5_place.log | tail -1 | awk '{print "overflow", $$NF}' >> $(LANE)/5_place.txt
	cat $(LANE)/5_place.txt
	mv $(LANE)/5_place.odb.def $(LANE)/5_place.def
	mv $@.tmp $@

$(LANE)/5_place.png: $(LANE)/5_place.odb flow/common/picture.py
	IN_ODB=$< OUT_PNG=$@ $(ORPYTHON) flow/common/picture.py 2>&1 | tee $(LANE)/5_place.png.log

# the lane's final database: the routed lane after its second ECO and threshold swap
LANE_FINAL := 8_eco2

# abstract for the top: LEF, and Liberty at SS and at FF, each in a session of its own
# (written from the final database, with extracted parasitics)
$(LANE)/rec_lane.lef: $(LANE)/$(LANE_FINAL).odb flow/lane/abstract.tcl
	IN_ODB=$< OUT=$@ VIEW=lef $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_lef.log

$(LANE)/rec_lane_%.lib: $(LANE)/$(LANE_FINAL).odb flow/lane/abstract.tcl $(LANE_SDC_ALL) | libs
	IN_ODB=$< OUT=$@ VIEW=lib ROUTED=1 CORNER=$* CORNER_LIBS="$($*_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) \
	  $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_$*.log

# abstract of the placed lane, for placing the top before the lane is routed
# (ideal clocks and parasitics estimated from placement)
$(LANE)/placed/rec_lane.lef: $(LANE)/5_place.odb flow/lane/abstract.tcl
	mkdir -p $(@D)
	IN_ODB=$< OUT=$@ VIEW=lef $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(@D)/abstract_lef.log

$(LANE)/placed/rec_lane_%.lib: $(LANE)/5_place.odb flow/lane/abstract.tcl $(LANE_SDC_ALL) | libs
	mkdir -p $(@D)
	IN_ODB=$< OUT=$@ VIEW=lib ROUTED=0 CORNER=$* CORNER_LIBS="$($*_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) \
	  $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

# abstract of the lane with its clock tree, for the top's tree before the lane is routed
$(LANE)/cts/rec_lane.lef: $(LANE)/placed/rec_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(LANE)/cts/rec_lane_%.lib: $(LANE)/7_cts.odb flow/lane/abstract.tcl $(LANE_SDC_ALL) | libs
	mkdir -p $(@D)
	IN_ODB=$< OUT=$@ VIEW=lib TREE=1 CORNER=$* CORNER_LIBS="$($*_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) \
	  $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(@D)/abstract_$*.log

.PHONY: lane-cts-abstract
lane-cts-abstract: $(LANE)/cts/rec_lane.lef $(LANE)/cts/rec_lane_SS.lib $(LANE)/cts/rec_lane_FF.lib

.PHONY: lane-placed-abstract
lane-placed-abstract: $(LANE)/placed/rec_lane.lef $(LANE)/placed/rec_lane_SS.lib

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-abstract lane-check lane-gate lane-early clean-lane
lane: lane-place lane-gds lane-abstract
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-scan: $(LANE)/4_scan.odb
lane-place: $(LANE)/5_place.odb $(LANE)/5_place.png
lane-abstract: $(LANE)/rec_lane.lef $(LANE)/rec_lane_SS.lib $(LANE)/rec_lane_TT.lib $(LANE)/rec_lane_FF.lib

# copy the rebuilt views over the committed ones that the top reads (after a lane sign-off)
.PHONY: lane-views-update
lane-views-update: lane-abstract
	cp $(LANE)/rec_lane.lef $(LANE)/rec_lane_SS.lib $(LANE)/rec_lane_TT.lib $(LANE)/rec_lane_FF.lib views/rec_lane/

# hold the placed lane to the floorplan and scan plan
lane-check: $(LANE)/5_place.odb
	IN_ODB=$< FLOORPLAN_ODB=$(LANE)/2_floorplan.odb FLOORPLAN_LOG=$(LANE)/2_floorplan.log \
	  $(ORPYTHON) scripts/check_floorplan.py

# fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply pin
lane-gate: $(LANE)/5_place.odb | libs
	IN_ODB=$< SDC=$(LANE_SDC_FUNC) LIBS="$(SS_LIBS) $(SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(LANE)/check_placed.log

# constraints and taps before routing
lane-early: $(LANE)/5_place.odb
	signoff run signoff/rec_lane.toml --early $<

clean-lane:
	rm -rf $(LANE)

# back end: 8 threads pinned for OpenROAD, apart from the shared setting
BE_THREADS := 8
BE_OPENROAD := openroad -no_init -no_splash -threads $(BE_THREADS) -exit
BE_ORPYTHON := openroad -no_splash -threads $(BE_THREADS) -python -exit

# scan stitching
SCAN_CHAINS := 4
SCAN_BAND := 2.16
SCAN_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
LANE_STITCH_SETTINGS = $(SCAN_CHAINS) $(SCAN_BAND) $(SCAN_BUFFER)

# clock tree and repair
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_$(PRIMARY_TAG)
CTS_BUFFERS := BUFx12f_ASAP7_75t_$(PRIMARY_TAG) BUFx16f_ASAP7_75t_$(PRIMARY_TAG)
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 40
CLOCK_MIN_LAYER := M5
SRAM_CLOCK_LEAD := 30
SRAM_GATE_CELL := ICGx8DC_ASAP7_75t_$(PRIMARY_TAG)
SRAM_GATE_CLEARANCE := 3.5
SRAM_CLOCK_REPEATER := BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
# taps farther than this (um) get a second repeater
SRAM_CLOCK_REACH := 100
# clock gates driving a clock pin above this slew at SS (ps) after the tree take the larger gate
CLOCK_SLEW_TARGET := 55
CTS_GATE_UPSIZE := ICGx4_ASAP7_75t_$(PRIMARY_TAG)
HOLD_MARGIN := 5
LANE_CTS_SETTINGS = $(CTS_ROOT_BUFFER) "$(CTS_BUFFERS)" $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
  $(CLOCK_MIN_LAYER) $(SRAM_CLOCK_LEAD) $(SRAM_GATE_CELL) $(SRAM_GATE_CLEARANCE) $(SRAM_CLOCK_REPEATER) $(SRAM_CLOCK_REACH) \
  $(CLOCK_SLEW_TARGET) $(CTS_GATE_UPSIZE) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE)
LANE_CORNER_ENV = SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) \
  DONT_USE="$(DONT_USE)" MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) HOLD_MARGIN=$(HOLD_MARGIN)

# routing
ROUTE_ADJUSTMENT := 0.25
ROUTE_REPAIR := 1
# Rows take the implant of the cells beside a gap, so every flavour's fillers are needed.
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))
LANE_ROUTE_SETTINGS = $(ROUTE_ADJUSTMENT) $(ROUTE_REPAIR) "$(FILL_CELLS)" $(LANE_CTS_SETTINGS)

# stage 6: scan chains stitched by placement
$(LANE)/6_stitch.stamp: FORCE $(LANE)/5_place.odb
	@$(STAMP) $@ $(LANE)/5_place.odb flow/lane/stitch.py flow/lane/plan.py -- $(LANE_STITCH_SETTINGS)

$(LANE)/6_stitch.odb: $(LANE)/6_stitch.stamp
	IN_ODB=$(LANE)/5_place.odb OUT_ODB=$@.tmp OUT_CHAINS=$(LANE)/scan_chains.tsv SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_BAND=$(SCAN_BAND) SCAN_BUFFER=$(SCAN_BUFFER) $(BE_ORPYTHON) flow/lane/stitch.py 2>&1 | tee $(LANE)/6_stitch.log
	mv $@.tmp $@

# stage 7: clock tree, SRAM clock taps, repair at SS and FF
$(LANE)/7_cts.stamp: FORCE $(LANE)/6_stitch.odb | libs
	@$(STAMP) $@ $(LANE)/6_stitch.odb flow/lane/cts.tcl flow/lane/sram_clock.tcl flow/lane/corners.tcl $(LANE_SDC_ALL) -- $(LANE_CTS_SETTINGS)

$(LANE)/7_cts.odb: $(LANE)/7_cts.stamp
	IN_ODB=$(LANE)/6_stitch.odb OUT_ODB=$@.tmp $(LANE_CORNER_ENV) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  CTS_BUFFERS="$(CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	  SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) SRAM_GATE_CELL=$(SRAM_GATE_CELL) SRAM_GATE_CLEARANCE=$(SRAM_GATE_CLEARANCE) SRAM_CLOCK_REPEATER=$(SRAM_CLOCK_REPEATER) \
	  SRAM_CLOCK_REACH=$(SRAM_CLOCK_REACH) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) CTS_GATE_UPSIZE=$(CTS_GATE_UPSIZE) \
	  $(BE_OPENROAD) flow/lane/cts.tcl 2>&1 | tee $(LANE)/7_cts.log
	mv $@.tmp $@

# stage 8: global and detailed routing, fill
$(LANE)/8_route.stamp: FORCE $(LANE)/7_cts.odb
	@$(STAMP) $@ $(LANE)/7_cts.odb flow/lane/route.tcl flow/lane/corners.tcl $(LANE_SDC_ALL) -- $(LANE_ROUTE_SETTINGS)

$(LANE)/8_route.odb: $(LANE)/8_route.stamp
	IN_ODB=$(LANE)/7_cts.odb OUT_ODB=$@.tmp GRT_ODB=$(LANE)/8_grt.odb REPORT=$(LANE)/8_route $(LANE_CORNER_ENV) \
	  ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_REPAIR=$(ROUTE_REPAIR) FILL_CELLS="$(FILL_CELLS)" \
	  $(BE_OPENROAD) flow/lane/route.tcl 2>&1 | tee $(LANE)/8_route.log
	mv $@.def $(LANE)/8_route.def
	mv $@.tmp $@

# stage 8b: timing and electrical ECO on the routed lane, with the sign-off command's
# parasitics of the routed database (make lane-spef writes them). eco.tcl repairs and
# routes globally (8_eco_grt.odb); eco_route.tcl routes in detail, one round a session,
# and a round that stops at DRT-1231 names a net whose wires the next round removes as well.
ECO_SPEF_DIR ?= build/signoff/rec_lane_spef/parasitics
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5
ECO_PORT_BUFFER := BUFx4_ASAP7_75t_$(PRIMARY_TAG)
# clock buffers whose register clock pins reach this slew at SS (ps) take the next size
ECO_CLOCK_SLEW := 57
ECO_CLOCK_UPSIZE := BUFx12f_ASAP7_75t_$(PRIMARY_TAG) BUFx16f_ASAP7_75t_$(PRIMARY_TAG) BUFx24_ASAP7_75t_$(PRIMARY_TAG)
ECO_PADDING := 1
ECO_NEIGHBOUR_REACH := 0
ECO_ROUTE_ROUNDS := 8
# Routing only the touched nets stopped at DRT-1231 on scan flops' SE and SI pins of
# untouched nets in every round (runs/lane_eco.rst), so every signal wire is routed anew
# along the kept global route; the clock nets keep their wires.
ECO_REROUTE_ALL := 1
LANE_ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PORT_BUFFER) $(ECO_CLOCK_SLEW) "$(ECO_CLOCK_UPSIZE)" \
  $(ECO_PADDING) $(ECO_NEIGHBOUR_REACH) "$(FILL_CELLS)"

$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef &: $(LANE)/8_route.odb
	signoff run signoff/rec_lane.toml --only parasitics -D final=8_route --out $(patsubst %/,%,$(dir $(ECO_SPEF_DIR)))
	@test -f $(ECO_SPEF_DIR)/SS.spef -a -f $(ECO_SPEF_DIR)/FF.spef || { echo "eco: no parasitics in $(ECO_SPEF_DIR)"; exit 1; }

$(LANE)/8_eco.stamp: FORCE $(LANE)/8_route.odb $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef
	@$(STAMP) $@ $(LANE)/8_route.odb $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef flow/lane/eco.tcl \
	  flow/lane/corners.tcl $(LANE_SDC_ALL) -- $(LANE_ECO_SETTINGS)

$(LANE)/8_eco_grt.odb: $(LANE)/8_eco.stamp | libs
	IN_ODB=$(LANE)/8_route.odb OUT_ODB=$@.tmp SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_UPSIZE="$(ECO_CLOCK_UPSIZE)" ECO_PADDING=$(ECO_PADDING) \
	  ECO_NEIGHBOUR_REACH=$(ECO_NEIGHBOUR_REACH) THREADS=$(BE_THREADS) $(LANE_CORNER_ENV) \
	  $(BE_OPENROAD) flow/lane/eco.tcl 2>&1 | tee $(LANE)/8_eco.log
	mv $@.tmp $@

$(LANE)/8_eco.odb: $(LANE)/8_eco_grt.odb flow/lane/eco_route.tcl
	rm -f $(LANE)/8_eco_nets.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  IN_ODB=$(LANE)/8_eco_grt.odb OUT_ODB=$@.tmp NETS_FILE=$(LANE)/8_eco_nets.txt ROUND=$$round \
	    ROUND_LOG=$(LANE)/8_eco_route_$$round.drt.log ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) FILL_CELLS="$(FILL_CELLS)" \
	    THREADS=$(BE_THREADS) $(BE_OPENROAD) flow/lane/eco_route.tcl > $(LANE)/8_eco_route_$$round.log 2>&1; status=$$?; \
	  tail -n 5 $(LANE)/8_eco_route_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then echo "eco: detailed routing round $$round failed"; exit 1; fi; \
	done; test -f $@.tmp || { echo "eco: no clean round in $(ECO_ROUTE_ROUNDS)"; exit 1; }
	mv $@.def $(LANE)/8_eco.def
	mv $@.tmp $@

.PHONY: lane-eco lane-spef
lane-eco: $(LANE)/8_eco.odb $(LANE)/8_eco.png

lane-spef: $(ECO_SPEF_DIR)/SS.spef

# stage 8c: second ECO on the ECO database, with the sign-off command's parasitics of
# 8_eco. eco2.tcl gives slow signal nets and slow clock leaves a copy of their driver for
# the far half of the loads, repairs and routes globally; eco_route.tcl routes every
# signal net in detail again; vt_swap.tcl then moves cells with setup slack to a higher
# threshold on the routed result, which changes no wire.
ECO2_SPEF_DIR ?= build/signoff/rec_lane_eco2_spef/parasitics
# signal pins at this slew (ps, either corner) and clock network pins at this slew at SS
ECO2_SLEW := 290
ECO2_LEAF_SLEW := 55
LANE_ECO2_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PADDING) $(ECO2_SLEW) $(ECO2_LEAF_SLEW) \
  $(CTS_GATE_UPSIZE) $(ECO_REROUTE_ALL) "$(FILL_CELLS)"

$(ECO2_SPEF_DIR)/SS.spef $(ECO2_SPEF_DIR)/FF.spef &: $(LANE)/8_eco.odb
	signoff run signoff/rec_lane.toml --only parasitics -D lane=$(LANE) -D final=8_eco \
	  --out $(patsubst %/,%,$(dir $(ECO2_SPEF_DIR)))
	@test -f $(ECO2_SPEF_DIR)/SS.spef -a -f $(ECO2_SPEF_DIR)/FF.spef || { echo "eco2: no parasitics in $(ECO2_SPEF_DIR)"; exit 1; }

$(LANE)/8_eco2.stamp: FORCE $(LANE)/8_eco.odb $(ECO2_SPEF_DIR)/SS.spef $(ECO2_SPEF_DIR)/FF.spef
	@$(STAMP) $@ $(LANE)/8_eco.odb $(ECO2_SPEF_DIR)/SS.spef $(ECO2_SPEF_DIR)/FF.spef flow/lane/eco2.tcl \
	  flow/lane/corners.tcl $(LANE_SDC_ALL) -- $(LANE_ECO2_SETTINGS)

$(LANE)/8_eco2_grt.odb: $(LANE)/8_eco2.stamp | libs
	IN_ODB=$(LANE)/8_eco.odb OUT_ODB=$@.tmp SPEF_DIR=$(ECO2_SPEF_DIR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PADDING=$(ECO_PADDING) \
	  ECO2_SLEW=$(ECO2_SLEW) ECO2_LEAF_SLEW=$(ECO2_LEAF_SLEW) CTS_GATE_UPSIZE=$(CTS_GATE_UPSIZE) THREADS=$(BE_THREADS) $(LANE_CORNER_ENV) \
	  $(BE_OPENROAD) flow/lane/eco2.tcl 2>&1 | tee $(LANE)/8_eco2.log
	mv $@.tmp $@

$(LANE)/8_eco2_route.odb: $(LANE)/8_eco2_grt.odb flow/lane/eco_route.tcl
	rm -f $(LANE)/8_eco2_nets.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  IN_ODB=$(LANE)/8_eco2_grt.odb OUT_ODB=$@.tmp NETS_FILE=$(LANE)/8_eco2_nets.txt ROUND=$$round \
	    ROUND_LOG=$(LANE)/8_eco2_route_$$round.drt.log ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) FILL_CELLS="$(FILL_CELLS)" \
	    THREADS=$(BE_THREADS) $(BE_OPENROAD) flow/lane/eco_route.tcl > $(LANE)/8_eco2_route_$$round.log 2>&1; status=$$?; \
	  tail -n 5 $(LANE)/8_eco2_route_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then echo "eco2: detailed routing round $$round failed"; exit 1; fi; \
	done; test -f $@.tmp || { echo "eco2: no clean round in $(ECO_ROUTE_ROUNDS)"; exit 1; }
	mv $@.def $(LANE)/8_eco2_route.def
	mv $@.tmp $@

# Threshold swap on the routed ECO database, to the margin of the leakage recovery below,
# then threshold repair: cells on paths below VT_REPAIR_MARGIN at SS, and drivers over a
# slew limit, step down a flavour. Neither changes a wire, so the route stays as it is.
# (The second ECO's full reroute moved its repaired paths: runs/lane_15.rst.)
VT_REPAIR_MARGIN := 5
$(LANE)/8_eco2.odb: $(LANE)/8_eco2_route.odb flow/common/vt_swap.tcl flow/lane/corners.tcl $(LANE_SDC_ALL) | libs
	IN_ODB=$< OUT_ODB=$@.tmp VT_MARGIN=$(VT_MARGIN) VT_REPAIR=1 VT_REPAIR_MARGIN=$(VT_REPAIR_MARGIN) \
	  THREADS=$(BE_THREADS) $(LANE_CORNER_ENV) \
	  $(BE_OPENROAD) flow/common/vt_swap.tcl 2>&1 | tee $(LANE)/8_eco2_vt.log
	mv $@.def $(LANE)/8_eco2.def
	mv $@.tmp $@

.PHONY: lane-eco2
lane-eco2: $(LANE)/8_eco2.odb $(LANE)/8_eco2.png

# stage 9: GDS from the routed DEF, with the kit's cell layouts; the SRAMs have none and stay black boxes
LANE_CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)

$(LANE)/rec_lane.gds: $(LANE)/$(LANE_FINAL).odb flow/lane/gds.py
	IN_DEF=$(LANE)/$(LANE_FINAL).def OUT_GDS=$@.tmp TOP=rec_lane TECH_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(LANE_LEFS)" CELL_GDS="$(LANE_CELL_GDS)" ALLOW_EMPTY="fakeram.*" \
	  $(PYTHON) flow/lane/gds.py 2>&1 | tee $(LANE)/9_gds.log
	mv $@.tmp $@

# routed layout picture
$(LANE)/%.png: $(LANE)/%.odb flow/common/picture.py
	IN_ODB=$< OUT_PNG=$@ $(ORPYTHON) flow/common/picture.py 2>&1 | tee $@.log

.PHONY: lane-stitch lane-cts lane-route lane-gds
lane-stitch: $(LANE)/6_stitch.odb
lane-cts: $(LANE)/7_cts.odb
lane-route: $(LANE)/8_route.odb $(LANE)/8_route.png
lane-gds: $(LANE)/rec_lane.gds

# final report: extracted timing at SS and FF in func, shift hold, insertion, spread and clock-pin slew
# Each corner is extracted and timed in a session of its own, as sign-off times it.
$(LANE)/8_final.txt: $(LANE)/$(LANE_FINAL).odb flow/lane/final.tcl flow/lane/corners.tcl $(LANE_SDC_ALL) | libs
	for corner in SS FF; do \
	  IN_ODB=$< REPORT=$(LANE)/8_final_$$corner CORNERS=$$corner $(LANE_CORNER_ENV) THREADS=$(BE_THREADS) \
	    $(BE_OPENROAD) flow/lane/final.tcl 2>&1 | tee $(LANE)/8_final_$$corner.log || exit 1; \
	done
	cat $(LANE)/8_final_SS.txt $(LANE)/8_final_FF.txt > $@
	cat $@

# leakage recovery: cells with setup slack move to a higher threshold on the routed lane
# (the final database takes its swap in stage 8c; this target swaps the routed lane without the ECOs)
VT_MARGIN := 20
$(LANE)/8_vt.odb: $(LANE)/8_route.odb flow/common/vt_swap.tcl flow/lane/corners.tcl $(LANE_SDC_ALL) | libs
	IN_ODB=$< OUT_ODB=$@.tmp VT_MARGIN=$(VT_MARGIN) THREADS=$(BE_THREADS) $(LANE_CORNER_ENV) \
	  $(BE_OPENROAD) flow/common/vt_swap.tcl 2>&1 | tee $(LANE)/8_vt.log
	mv $@.def $(LANE)/8_vt.def
	mv $@.tmp $@

.PHONY: lane-vt-swap
lane-vt-swap: $(LANE)/8_vt.odb

.PHONY: lane-report
lane-report: $(LANE)/8_final.txt
