ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/control
JOBS ?= 2
SEED ?= 1
CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

COMMON := $(ROOT)/rtl/common
TOP := $(ROOT)/rtl/top

VERILATOR := verilator --binary --timing -j $(JOBS) -Wno-ZERODLY --timescale 1ps/1ps
LINT := verilator --lint-only -Wall
RUN_FLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

# name, top module, sources, options
simulate = $(VERILATOR) --Mdir $(BUILD)/$(1) -o $(1) --top-module $(2) $(4) $(3) > $(BUILD)/$(1).build.log && $(BUILD)/$(1)/$(1) $(RUN_FLAGS)

TESTS := march_c_256x32 march_c_128x64 march_c_256x64 reset_sync csr top_bist clock_gate lms

.PHONY: test lint clean $(TESTS)

test: $(TESTS)

$(BUILD):
	mkdir -p $@

march_c_256x32: | $(BUILD)
	$(call simulate,$@,march_c_tb,memory_model.sv march_c_tb.sv $(COMMON)/march_c.v,-GADDR_BITS=8 -GDATA_BITS=32)

march_c_128x64: | $(BUILD)
	$(call simulate,$@,march_c_tb,memory_model.sv march_c_tb.sv $(COMMON)/march_c.v,-GADDR_BITS=7 -GDATA_BITS=64)

march_c_256x64: | $(BUILD)
	$(call simulate,$@,march_c_tb,memory_model.sv march_c_tb.sv $(COMMON)/march_c.v,-GADDR_BITS=8 -GDATA_BITS=64)

reset_sync: | $(BUILD)
	$(call simulate,$@,reset_sync_tb,reset_sync_tb.sv $(TOP)/reset_sync.v $(COMMON)/sync.v)

csr: | $(BUILD)
	$(call simulate,$@,csr_tb,csr_tb.sv $(TOP)/csr.v $(TOP)/reset_sync.v $(COMMON)/sync.v)

top_bist: | $(BUILD)
	$(call simulate,$@,top_bist_tb,memory_model.sv top_bist_tb.sv $(TOP)/top_bist.v $(COMMON)/march_c.v)

# the clock gate runs on the kit's own ICG model
clock_gate: | $(BUILD)
	$(call simulate,$@,clock_gate_tb,asap7_cells.vlt clock_gate_tb.sv $(COMMON)/clock_gate.v $(CELLS),-Wno-SPECIFYIGN)

lms: | $(BUILD)
	$(call simulate,$@,lms_tb,asap7_cells.vlt lms_tb.sv $(TOP)/lms.v $(TOP)/tap_history.v $(COMMON)/clock_gate.v $(CELLS),-Wno-SPECIFYIGN)

lint:
	$(LINT) $(COMMON)/sync.v
	$(LINT) --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module clock_gate asap7_cells.vlt $(COMMON)/clock_gate.v $(CELLS)
	$(LINT) $(COMMON)/march_c.v
	$(LINT) -GADDR_BITS=7 -GDATA_BITS=64 $(COMMON)/march_c.v
	$(LINT) $(TOP)/reset_sync.v $(COMMON)/sync.v
	$(LINT) $(TOP)/csr.v
	$(LINT) $(TOP)/top_bist.v $(COMMON)/march_c.v
	$(LINT) --timescale 1ps/1ps -Wno-SPECIFYIGN --top-module lms asap7_cells.vlt $(TOP)/lms.v $(TOP)/tap_history.v $(COMMON)/clock_gate.v $(CELLS)

clean:
	rm -rf $(BUILD)
