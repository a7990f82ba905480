# Netlist simulations and RTL coverage

VERIFY := build/verify
VERIFY_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
VERIFY_MODELS := $(foreach sram,$(SRAM_NAMES),rtl/macros/$(sram).sv)

# lane inputs, routed once the lane is routed
VERIFY_LANE_ODB ?= $(firstword $(wildcard build/rec_lane/$(LANE_FINAL).odb) build/rec_lane/6_stitch.odb)
VERIFY_LANE_CHAINS ?= build/rec_lane/scan_chains.tsv

# top inputs, with the top's own chains on scan_in[19:16]
VERIFY_TOP_ODB ?= $(firstword $(wildcard build/rec_top/$(TOP_FINAL).odb) build/rec_top/5_stitch.odb)
# the routed top's chains were reordered by clock leaf after its tree
VERIFY_TOP_CHAINS ?= $(if $(wildcard build/rec_top/$(TOP_FINAL).odb),build/rec_top/scan_chains_final.tsv,build/rec_top/scan_chains.tsv)
VERIFY_TOP_CHAIN_OFFSET ?= 0
VERIFY_LANE_SLOTS := u_lane0:0 u_lane1:4 u_lane2:8 u_lane3:12

# Netlists written from the databases. The databases are read as files and never made
# here, so that a check does not start the back end; build the level first.
define write_netlist
	@test -f $(2) || { echo "verify: $(2) is missing, build that level first"; exit 1; }
	@mkdir -p $(dir $(1))
	if [ ! -f $(1) ] || [ $(2) -nt $(1) ]; then \
	  IN_ODB=$(2) OUT_NETLIST=$(1).tmp $(VERIFY_OPENROAD) scripts/scan_flush_netlist.tcl && mv $(1).tmp $(1); fi
endef

$(VERIFY)/lane/rec_lane.v: FORCE
	$(call write_netlist,$@,$(VERIFY_LANE_ODB))

$(VERIFY)/top/rec_top.v: FORCE
	$(call write_netlist,$@,$(VERIFY_TOP_ODB))

# cell models from the kit's Liberty, with the SRAMs' own models beside them
$(VERIFY)/lane/cells.v: $(VERIFY)/lane/rec_lane.v scripts/scan_flush_cells.py | $(SS_LIBS)
	$(PYTHON) scripts/scan_flush_cells.py --out $@ --netlist $< $(addprefix --skip ,$(SRAM_NAMES)) $(SS_LIBS)

$(VERIFY)/top/cells.v: $(VERIFY)/top/rec_top.v $(VERIFY)/lane/rec_lane.v scripts/scan_flush_cells.py | $(SS_LIBS)
	$(PYTHON) scripts/scan_flush_cells.py --out $@ $(addprefix --netlist ,$(filter %.v,$^)) \
	  $(addprefix --skip ,$(SRAM_NAMES) rec_lane) $(SS_LIBS)

# scan flush
.PHONY: scan-flush-lane scan-flush-top
scan-flush-lane: $(VERIFY)/lane/rec_lane.v $(VERIFY)/lane/cells.v
	$(PYTHON) scripts/scan_flush.py --top rec_lane --netlist $< --chains $(VERIFY_LANE_CHAINS) \
	  --cells $(VERIFY)/lane/cells.v $(addprefix --model ,$(VERIFY_MODELS)) --build $(VERIFY)/scan_rec_lane \
	  2>&1 | tee $(VERIFY)/scan_rec_lane.log

scan-flush-top: $(VERIFY)/top/rec_top.v $(VERIFY)/lane/rec_lane.v $(VERIFY)/top/cells.v
	$(PYTHON) scripts/scan_flush.py --top rec_top --netlist $(VERIFY)/top/rec_top.v --netlist $(VERIFY)/lane/rec_lane.v \
	  --chains $(VERIFY_TOP_CHAINS)::$(VERIFY_TOP_CHAIN_OFFSET) \
	  $(foreach slot,$(VERIFY_LANE_SLOTS),--chains $(VERIFY_LANE_CHAINS):$(slot)) \
	  --cells $(VERIFY)/top/cells.v $(addprefix --model ,$(VERIFY_MODELS)) --build $(VERIFY)/scan_rec_top \
	  2>&1 | tee $(VERIFY)/scan_rec_top.log

# four-state reset simulation
.PHONY: fourstate-lane fourstate-top $(foreach case,$(FOURSTATE_TOP_CASES),fourstate-top-$(case) fourstate-rtl-$(case))
fourstate-lane: $(VERIFY)/lane/rec_lane.v $(VERIFY)/lane/cells.v
	$(PYTHON) scripts/fourstate.py --top rec_lane --netlist $< --cells $(VERIFY)/lane/cells.v \
	  $(addprefix --model ,$(VERIFY_MODELS)) --ports scripts/fourstate_ports.tsv --reset rst_n \
	  --build $(VERIFY)/fourstate_rec_lane 2>&1 | tee $(VERIFY)/fourstate_rec_lane.log

# The top runs once with both resets and once with rst_n alone and s_axil_aresetn high
# throughout, since the specification makes rst_n alone a full reset.
FOURSTATE_TOP_RESETS_both := --reset rst_n --reset s_axil_aresetn
FOURSTATE_TOP_RESETS_core := --reset rst_n --hold s_axil_aresetn=1
FOURSTATE_TOP_CASES := both core

fourstate-top: $(foreach case,$(FOURSTATE_TOP_CASES),fourstate-top-$(case))

fourstate-top-%: $(VERIFY)/top/rec_top.v $(VERIFY)/lane/rec_lane.v $(VERIFY)/top/cells.v
	$(PYTHON) scripts/fourstate.py --top rec_top --netlist $(VERIFY)/top/rec_top.v --netlist $(VERIFY)/lane/rec_lane.v \
	  --cells $(VERIFY)/top/cells.v $(addprefix --model ,$(VERIFY_MODELS)) --ports scripts/fourstate_ports.tsv \
	  $(FOURSTATE_TOP_RESETS_$*) --build $(VERIFY)/fourstate_rec_top_$* 2>&1 | tee $(VERIFY)/fourstate_rec_top_$*.log

# the same runs on the top's RTL, lanes included, elaborated by scripts/fourstate_rtl.tcl
FOURSTATE_RTL_FILES := $(RTL_COMMON) $(filter-out $(RTL_COMMON),$(sort $(wildcard rtl/*.sv)))
FOURSTATE_RTL_CELLS := tb/cells/ICGx2_ASAP7_75t_R.sv

.PHONY: fourstate-rtl
fourstate-rtl: $(foreach case,$(FOURSTATE_TOP_CASES),fourstate-rtl-$(case))

$(VERIFY)/rtl/rec_top.v: $(FOURSTATE_RTL_FILES) scripts/fourstate_rtl.tcl | $(SS_LIBS)
	@mkdir -p $(@D)
	RTL_TOP=rec_top RTL_FILES="$(FOURSTATE_RTL_FILES)" SS_LIBS="$(SS_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" \
	  SRAM_NAMES="$(SRAM_NAMES)" RTL_OUT=$@.tmp $(YOSYS) -q -l $(@D)/elaborate.log -c scripts/fourstate_rtl.tcl
	mv $@.tmp $@

fourstate-rtl-%: $(VERIFY)/rtl/rec_top.v
	$(PYTHON) scripts/fourstate.py --top rec_top --netlist $< --cells $(FOURSTATE_RTL_CELLS) \
	  $(addprefix --model ,$(VERIFY_MODELS)) --ports scripts/fourstate_ports.tsv \
	  $(FOURSTATE_TOP_RESETS_$*) --build $(VERIFY)/fourstate_rtl_$* 2>&1 | tee $(VERIFY)/fourstate_rtl_$*.log

# line and branch coverage of the RTL
COVERAGE_MIN_LINE ?= 90
COVERAGE_MIN_BRANCH ?= 90
COVERAGE_DATA ?= $(VERIFY)/coverage/data

.PHONY: coverage coverage-report
coverage:
	COVERAGE_BUILD=$(VERIFY)/coverage scripts/coverage_run.sh
	$(MAKE) --no-print-directory coverage-report

coverage-report:
	$(PYTHON) scripts/coverage.py --data $(COVERAGE_DATA) --exclusions tb/coverage/exclusions.txt \
	  --design designs/rec_lane.json --design designs/rec_top.json \
	  --min-line $(COVERAGE_MIN_LINE) --min-branch $(COVERAGE_MIN_BRANCH) --report $(VERIFY)/coverage

# run coverage in CI
ci: coverage
