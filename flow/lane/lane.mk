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

# abstract for the top: LEF, and Liberty at SS and at FF, each in a session of its own
$(LANE)/rec_lane.lef: $(LANE)/5_place.odb flow/lane/abstract.tcl
	IN_ODB=$< OUT=$@ VIEW=lef $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_lef.log

$(LANE)/rec_lane_%.lib: $(LANE)/5_place.odb flow/lane/abstract.tcl $(LANE_SDC_ALL) | libs
	IN_ODB=$< OUT=$@ VIEW=lib CORNER=$* CORNER_LIBS="$($*_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FUNC=$(LANE_SDC_FUNC) \
	  $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(LANE)/abstract_$*.log

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-abstract lane-check lane-gate lane-early clean-lane
lane: lane-place lane-abstract
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-scan: $(LANE)/4_scan.odb
lane-place: $(LANE)/5_place.odb $(LANE)/5_place.png
lane-abstract: $(LANE)/rec_lane.lef $(LANE)/rec_lane_SS.lib $(LANE)/rec_lane_FF.lib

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
