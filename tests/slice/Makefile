ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/slice_rtl
SEED ?= 1

DESIGN := $(wildcard $(ROOT)/rtl/slice/*.v) \
	$(ROOT)/rtl/common/clock_gate.v \
	$(ROOT)/rtl/common/march_c.v \
	$(ROOT)/rtl/common/sram_256x32.v \
	$(ROOT)/tb/models/fakeram7_256x32.v \
	ICGx1_ASAP7_75t_R.v

VERILATOR_FLAGS := --binary --timing --assert -j 3 --timescale 1ns/1ps \
	--x-assign unique --x-initial unique \
	-I$(ROOT)/rtl --top-module mlse_slice_tb

RUN := +cases=$(ROOT)/tests/cases +seed=$(SEED)

.PHONY: all lint run16 run8 four_state clean

all: lint run16 run8

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl -GSTATES=16 --top-module mlse_slice $(DESIGN)
	verilator --lint-only -Wall -I$(ROOT)/rtl -GSTATES=8 --top-module mlse_slice $(DESIGN)

$(BUILD)/states%/Vmlse_slice_tb: $(DESIGN) mlse_slice_tb.sv
	mkdir -p $(BUILD)/states$*
	verilator $(VERILATOR_FLAGS) -GSTATES=$* --Mdir $(BUILD)/states$* mlse_slice_tb.sv $(DESIGN)

run16: $(BUILD)/states16/Vmlse_slice_tb
	$< $(RUN) +verilator+seed+$(SEED) +verilator+rand+reset+2

run8: $(BUILD)/states8/Vmlse_slice_tb
	$< $(RUN) +verilator+seed+$(SEED) +verilator+rand+reset+2

# Icarus keeps X, so this run shows that no output depends on an unknown value. The testbench
# goes first because its timescale then applies to the design files.
four_state:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -I$(ROOT)/rtl -P mlse_slice_tb.STATES=16 -s mlse_slice_tb -o $(BUILD)/icarus/states16 mlse_slice_tb.sv $(DESIGN)
	iverilog -g2012 -I$(ROOT)/rtl -P mlse_slice_tb.STATES=8 -s mlse_slice_tb -o $(BUILD)/icarus/states8 mlse_slice_tb.sv $(DESIGN)
	vvp -n $(BUILD)/icarus/states16 $(RUN)
	vvp -n $(BUILD)/icarus/states8 $(RUN)

clean:
	rm -rf $(BUILD)/states16 $(BUILD)/states8 $(BUILD)/icarus
