# Bigeye-REC gate-level power and SRAM idle enables

# netlists under test; the final ones replace these when they exist
POWER_TOP_NETLIST  ?= build/synth/rec_top.v
POWER_LANE_NETLIST ?= build/synth/rec_lane.v
POWER_BUILD        ?= build/power/synth
POWER_OUT          ?= $(POWER_BUILD)
POWER_PLUSARGS     ?=
POWER_CYCLES       ?= 50000
IDLE_LIMIT_PCT     ?= 15
ONE_LANE_LIMIT_PCT ?= 40

POWER_RUNS := idle one_lane workload
POWER_LIBS  = $(SS_LIBS) $(SRAM_LIBS)
STA_POWER  := sta -no_init -no_splash -threads 2 -exit

# lane netlist from a lane database, written plainly without physical-only cells
POWER_LANE_ODB ?= build/rec_lane/6_stitch.odb
build/power/rec_lane_%.v: FORCE
	@mkdir -p $(@D)
	IN_ODB=$(POWER_LANE_ODB) OUT_NETLIST=$@ openroad -no_init -no_splash -threads 2 -exit scripts/power_write_netlist.tcl

# gate-level runs: bench verdict, SRAM enables and a SAIF file for each run
.PHONY: power-sim power-report power-check power power-final
power-sim: | $(SS_LIBS)
	TOP_NETLIST=$(POWER_TOP_NETLIST) LANE_NETLIST=$(POWER_LANE_NETLIST) POWER_BUILD=$(POWER_BUILD) \
	GATE_SIM_OUT=$(POWER_OUT) GATE_SIM_PLUSARGS="$(POWER_PLUSARGS)" POWER_CYCLES=$(POWER_CYCLES) \
	scripts/gate_sim.sh $(POWER_RUNS)

# standard-cell power of each run at SS, on the copies that were simulated
power-report: | $(SS_LIBS)
	for run in $(POWER_RUNS); do \
	  POWER_RUN=$$run POWER_LIBS="$(POWER_LIBS)" TOP_NETLIST=$(POWER_BUILD)/rec_top.v LANE_NETLIST=$(POWER_BUILD)/rec_lane.v \
	  POWER_ACTIVITY=$(POWER_OUT)/$$run.saif POWER_SCOPE=rec_gate_tb/bench/dut \
	  POWER_FIGURES=$(POWER_OUT)/$$run.power.txt POWER_REPORT=$(POWER_OUT)/$$run.power.rpt \
	  $(STA_POWER) scripts/power_report.tcl 2>&1 | tee $(POWER_OUT)/$$run.power.log || exit 1; \
	done

power-check:
	$(PYTHON) scripts/power_check.py --folder $(POWER_OUT) \
	  --idle-limit-pct $(IDLE_LIMIT_PCT) --one-lane-limit-pct $(ONE_LANE_LIMIT_PCT)

power:
	$(MAKE) power-sim
	$(MAKE) power-report
	$(MAKE) power-check

# the same runs on the final netlists, written from the routed databases; the
# databases are read as files and never made here
POWER_FINAL := build/power/final
power-final:
	@test -f build/rec_top/$(TOP_FINAL).odb -a -f build/rec_lane/$(LANE_FINAL).odb || { echo "power: a final database is missing, build both levels first"; exit 1; }
	@mkdir -p $(POWER_FINAL)
	IN_ODB=build/rec_top/$(TOP_FINAL).odb OUT_NETLIST=$(POWER_FINAL)/rec_top_final.v \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power_write_netlist.tcl
	IN_ODB=build/rec_lane/$(LANE_FINAL).odb OUT_NETLIST=$(POWER_FINAL)/rec_lane_final.v \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power_write_netlist.tcl
	$(MAKE) --no-print-directory power POWER_TOP_NETLIST=$(POWER_FINAL)/rec_top_final.v \
	  POWER_LANE_NETLIST=$(POWER_FINAL)/rec_lane_final.v POWER_BUILD=$(POWER_FINAL)/runs

