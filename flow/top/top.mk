# rec_top implementation through placement

TOP_BUILD ?= build/rec_top
TOP_NETLIST ?= build/synth/rec_top.v

# lane views: the committed abstract and Liberty of the signed-off lane (views/rec_lane,
# which the top's sign-off compares with the ones that the lane's flow rebuilds), else the
# routed lane's, else those of the lane with its clock tree, else the placed lane's, else a
# provisional abstract. They are read as files, not made here.
LANE_VIEWS ?= $(firstword $(patsubst %/rec_lane.lef,%,$(wildcard views/rec_lane/rec_lane.lef build/rec_lane/rec_lane.lef build/rec_lane/cts/rec_lane.lef build/rec_lane/placed/rec_lane.lef)) $(TOP_BUILD)/lane)
LANE_LEF ?= $(LANE_VIEWS)/rec_lane.lef
LANE_LIB_SS ?= $(LANE_VIEWS)/rec_lane_SS.lib

# placement density and timing-driven global placement
TOP_DENSITY ?= 0.55
TOP_TIMING_DRIVEN ?= 0
TOP_REPAIR_TIMING ?= 1
# the egress FIFO's region ends this far (um) west of the bank row (flow/top/place.tcl)
TOP_FIFO_CLEARANCE ?= 2

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
  LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) TAP_CELL=$(TAP_CELL) \
  TOP_DENSITY=$(TOP_DENSITY) TOP_TIMING_DRIVEN=$(TOP_TIMING_DRIVEN) TOP_REPAIR_TIMING=$(TOP_REPAIR_TIMING) TOP_FIFO_CLEARANCE=$(TOP_FIFO_CLEARANCE) PRIMARY_TAG=$(PRIMARY_TAG)

.PHONY: top-lane-abstract top-floorplan top-pdn top-scan-swap top-place top-early top-clean

top-lane-abstract: $(TOP_BUILD)/lane/rec_lane.lef
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-scan-swap: $(TOP_BUILD)/2_scan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png $(TOP_BUILD)/3_place_congestion.png

# The lane's port list is read from its module header alone, so that the
# abstract does not wait for the lane's body to elaborate.
$(TOP_BUILD)/lane/rec_lane.lef: rtl/rec_pkg.sv rtl/rec_lane.sv flow/top/lane_abstract.py
	mkdir -p $(TOP_BUILD)/lane
	sed -n '1,/^);/p' rtl/rec_lane.sv > $(TOP_BUILD)/lane/ports.sv
	echo endmodule >> $(TOP_BUILD)/lane/ports.sv
	$(YOSYS) -q -p "read_slang rtl/rec_pkg.sv $(TOP_BUILD)/lane/ports.sv --top rec_lane; write_json $(TOP_BUILD)/lane/ports.json"
	$(PYTHON) flow/top/lane_abstract.py --ports $(TOP_BUILD)/lane/ports.json --out $(TOP_BUILD)/lane

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB_SS) flow/top/floorplan.py flow/top/views.tcl
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(ORPYTHON) flow/top/floorplan.py 2>&1 | tee $(TOP_BUILD)/logs/1_floorplan.log
	test -f $@

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb flow/top/pdn.tcl flow/top/grid.tcl
	$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_pdn.log
	test -f $@

# scan flop swap ahead of placement, so that placement and its repair see the scan flops
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_pdn.odb flow/top/scan.py
	IN_ODB=$< OUT_ODB=$@.tmp $(ORPYTHON) flow/top/scan.py 2>&1 | tee $(TOP_BUILD)/logs/2_scan.log
	mv $@.tmp $@

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_scan.odb flow/top/guide.py flow/top/regions.py flow/top/place.tcl constraints/rec_top.func.sdc
	$(TOP_ENV) $(ORPYTHON) flow/top/guide.py 2>&1 | tee $(TOP_BUILD)/logs/3_0_guide.log
	$(TOP_ENV) $(ORPYTHON) flow/top/regions.py 2>&1 | tee $(TOP_BUILD)/logs/3_0_regions.log
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log
	test -f $@

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/common/picture.py
	IN_ODB=$< OUT_PNG=$@ $(ORPYTHON) flow/common/picture.py 2>&1 | tee $(TOP_BUILD)/logs/3_place.png.log

# gcells over capacity after the global route at placement, over the block outlines
$(TOP_BUILD)/3_place_congestion.png: $(TOP_BUILD)/3_place.png flow/top/congestion.py
	$(PYTHON) flow/top/congestion.py $(TOP_BUILD)/reports/3_place_congestion.rpt $(TOP_BUILD)/3_place.png.json $@

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/rec_top.toml --early $(TOP_BUILD)/3_place.odb

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/logs $(TOP_BUILD)/reports
