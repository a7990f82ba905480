# Lane testbench

ROOT  := ../..
BUILD := $(ROOT)/build/lane_rtl/sim
RTL   := $(ROOT)/rtl/rec_pkg.sv $(ROOT)/rtl/rec_clock_gate.sv $(ROOT)/rtl/rec_sram_64x256.sv \
         $(ROOT)/rtl/rec_sram_256x64.sv $(wildcard $(ROOT)/rtl/lane_*.sv) $(ROOT)/rtl/rec_lane.sv
MODELS := $(ROOT)/tb/cells/ICGx2_ASAP7_75t_R.sv $(ROOT)/rtl/macros/fakeram7_64x256.sv \
          $(ROOT)/rtl/macros/fakeram_256x64.sv

.PHONY: run lint clean

run: $(BUILD)/Vtb_lane
	$(BUILD)/Vtb_lane

$(BUILD)/Vtb_lane: tb_lane.sv $(RTL) $(MODELS)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
	  --top-module tb_lane --Mdir $(BUILD) -o Vtb_lane $(RTL) $(MODELS) tb_lane.sv

lint:
	verilator --lint-only -Wall --top-module rec_lane lint.vlt $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
