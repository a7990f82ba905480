# Bigeye-REC build

.DEFAULT_GOAL := lane
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/common/settings.mk

# RTL by level
RTL_COMMON := rtl/rec_pkg.sv
RTL_SHARED := rtl/rec_sram_64x256.sv rtl/rec_sram_256x64.sv rtl/rec_sram_256x256.sv rtl/rec_clock_gate.sv rtl/rec_sync.sv
SYNTH_FILES_rec_lane ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane_*.sv)) rtl/rec_lane.sv $(RTL_SHARED)
SYNTH_BLACKBOXES_rec_lane :=
SYNTH_FILES_rec_top ?= $(RTL_COMMON) $(filter-out $(RTL_COMMON) $(RTL_SHARED),$(sort $(wildcard rtl/rec_*.sv))) $(RTL_SHARED)
SYNTH_BLACKBOXES_rec_top := rec_lane

# unpack the kit's Liberty
$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)

# synthesis of either level; the stamp follows content, not dates
SYNTH_SETTINGS = $(VT_LIST) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS) $(DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF)

.PRECIOUS: build/synth/%.stamp build/synth/%.v
build/synth/%.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_FILES_$*) flow/common/synth.tcl flow/common/synth_report.py -- "$(SYNTH_FILES_$*)" "$(SYNTH_BLACKBOXES_$*)" $(SYNTH_SETTINGS)

# a lock keeps two makes in one checkout from writing the same netlist
build/synth/%.v: build/synth/%.stamp | $(SS_LIBS)
	@mkdir -p build/synth/$*
	flock build/synth/$*.lock env SYNTH_TOP=$* SYNTH_OUT=$@.tmp SYNTH_REPORTS=build/synth/$* \
	SYNTH_FILES="$(SYNTH_FILES_$*)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SS_LIBS="$(SS_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SRAM_NAMES="$(SRAM_NAMES)" DFF_LIB=$(DFF_LIB) \
	DONT_USE="$(DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF) \
	TIE_HI=$(TIE_HI) TIE_LO=$(TIE_LO) PRIMARY_TAG=$(PRIMARY_TAG) \
	$(YOSYS) -q -l build/synth/$*/synth.log -c flow/common/synth.tcl
	$(PYTHON) flow/common/synth_report.py build/synth/$*/netlist.json $* | tee build/synth/$*/cells.txt
	mv $@.tmp $@

.PHONY: synth-lane synth-top
synth-lane: build/synth/rec_lane.v
synth-top: build/synth/rec_top.v

include flow/lane/lane.mk

# sign-off's function checks of each level, each in its own output folder
.PHONY: function-top function-lane
function-top:
	signoff run signoff/rec_top.toml --only lock,design,bench,mutants --out build/signoff/function_rec_top -j 3

function-lane:
	signoff run signoff/rec_lane.toml --only lock,design,bench,mutants --out build/signoff/function_rec_lane -j 3

# the top's constraints on its synthesized netlist
.PHONY: top-early-synth
top-early-synth: build/synth/rec_top.v
	signoff run signoff/rec_top.toml --early $<

# continuous integration: function checks of both levels, the lane through placement with its
# gate, floorplan check and early sign-off, and the top's early sign-off; run with make -j4 ci
.PHONY: ci
ci: function-top function-lane lane-place lane-gate lane-check lane-early top-early-synth
-include flow/top/top.mk
-include model/model.mk
-include tb/bench.mk

.PHONY: FORCE
FORCE:
