SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/checks/scan_flush
PYTHON ?= python3
SEED ?= 1

SLICE_NETLIST ?= $(ROOT)/build/mlse_slice/6_final.v
SLICE_CHAINS ?= $(ROOT)/build/mlse_slice/scan_chains.txt
TOP_NETLIST ?= $(ROOT)/build/parakeet_mlse/6_final.v
TOP_CHAINS ?= $(ROOT)/build/parakeet_mlse/scan_chains.txt

# kit cell models are RVT only; the driver puts LVT and SLVT cells on them
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS ?= $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS ?= $(addprefix $(ROOT)/tb/models/,fakeram7_256x32.v fakeram_256x64.v fakeram7_128x64.v)

FLUSH := $(PYTHON) scan_flush.py --seed $(SEED) $(addprefix --model ,$(CELL_MODELS) $(SRAM_MODELS))
SLICE_ARGUMENTS = --top mlse_slice --netlist $(SLICE_NETLIST) --chains $(SLICE_CHAINS)
BAD := $(BUILD)/bad

.PHONY: slice top slice-db top-db bad bad-break bad-skip bad-invert bad-ungate bad-short bad-count bad-unparsed \
	bad-missing-file bad-missing-tool clean

slice:
	$(FLUSH) $(SLICE_ARGUMENTS) --build $(BUILD)/slice

# slice s carries chains 4s to 4s+3
TOP_CHAIN_ARGUMENTS = --chains $(TOP_CHAINS) --instance-chains u_slice0 0 $(SLICE_CHAINS) \
	--instance-chains u_slice1 4 $(SLICE_CHAINS) --instance-chains u_slice2 8 $(SLICE_CHAINS) \
	--instance-chains u_slice3 12 $(SLICE_CHAINS)

top:
	$(FLUSH) --top parakeet_mlse --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) $(TOP_CHAIN_ARGUMENTS) \
		--build $(BUILD)/top

# netlists written from database checkpoints, to check the chains before the routed netlists exist
# write_netlist database, netlist
define write_netlist
	@test -f $(1) || { echo "scan flush: error: missing $(1)"; exit 2; }
	@mkdir -p $(dir $(2))
	@printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2:.v=.tcl)
	openroad -no_init -threads 1 -exit $(2:.v=.tcl) > $(2:.v=.log) 2>&1
endef

SLICE_DB ?= $(ROOT)/build/mlse_slice/3_stitch.odb
TOP_DB ?= $(ROOT)/build/parakeet_mlse/3_stitch.odb
SLICE_DB_NETLIST = $(BUILD)/db/mlse_slice_$(basename $(notdir $(SLICE_DB))).v
TOP_DB_NETLIST = $(BUILD)/db/parakeet_mlse_$(basename $(notdir $(TOP_DB))).v

slice-db:
	$(call write_netlist,$(SLICE_DB),$(SLICE_DB_NETLIST))
	$(FLUSH) --top mlse_slice --netlist $(SLICE_DB_NETLIST) --chains $(SLICE_CHAINS) --build $(BUILD)/slice-db

# the slices from SLICE_NETLIST
top-db:
	$(call write_netlist,$(TOP_DB),$(TOP_DB_NETLIST))
	$(FLUSH) --top parakeet_mlse --netlist $(TOP_DB_NETLIST) --netlist $(SLICE_NETLIST) $(TOP_CHAIN_ARGUMENTS) \
		--build $(BUILD)/top-db

# bad inputs. The check must fail on each with the exit status given and print every line of name.expected.
# expect_failure name, exit status, driver arguments
define expect_failure
	@$(FLUSH) $(3) --build $(BAD)/$(1) > $(BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ]; then \
	    cat $(BAD)/$(1).log; echo "bad $(1): exit status $$status, expected $(2)"; exit 1; \
	fi; \
	while read -r pattern; do \
	    if ! grep -E -q -- "$$pattern" $(BAD)/$(1).log; then \
	        cat $(BAD)/$(1).log; echo "bad $(1): no line matches $$pattern"; exit 1; \
	    fi; \
	done < $(BAD)/$(1).expected; \
	grep -E '^(chain|scan flush)' $(BAD)/$(1).log; \
	echo "bad $(1): failed as expected"
endef

MUTATE = @mkdir -p $(BAD) && $(PYTHON) bad_inputs.py $(1) --chains $(SLICE_CHAINS) --chain $(2) \
	--out $(BAD)/$(3) --expected $(BAD)/$(1).expected

bad: bad-break bad-skip bad-invert bad-ungate bad-short bad-count bad-unparsed bad-missing-file bad-missing-tool

# chain 1 broken in the middle, SI on the flop's own D net
bad-break:
	$(call MUTATE,break,1,break.v) --netlist $(SLICE_NETLIST)
	$(call expect_failure,break,1,--top mlse_slice --netlist $(BAD)/break.v --chains $(SLICE_CHAINS))

# chain 2 one flop short, SI on the net that feeds the flop before it
bad-skip:
	$(call MUTATE,skip,2,skip.v) --netlist $(SLICE_NETLIST)
	$(call expect_failure,skip,1,--top mlse_slice --netlist $(BAD)/skip.v --chains $(SLICE_CHAINS))

# chain 3 inverted once more, the cell that drives scan_out[3] swapped for its inverting twin
bad-invert:
	$(call MUTATE,invert,3,invert.v) --netlist $(SLICE_NETLIST)
	$(call expect_failure,invert,1,--top mlse_slice --netlist $(BAD)/invert.v --chains $(SLICE_CHAINS))

# chain 2 shifts right, but its scan_out gate has the scan_en input tied high
bad-ungate:
	$(call MUTATE,ungate,2,ungate.v) --netlist $(SLICE_NETLIST)
	$(call expect_failure,ungate,1,--top mlse_slice --netlist $(BAD)/ungate.v --chains $(SLICE_CHAINS))

# chain 0 listed one flop short, so the netlist chain is longer than the file says
bad-short:
	$(call MUTATE,short,0,short.txt)
	$(call expect_failure,short,1,--top mlse_slice --netlist $(SLICE_NETLIST) --chains $(BAD)/short.txt)

bad-count:
	$(call MUTATE,count,0,count.txt)
	$(call expect_failure,count,2,--top mlse_slice --netlist $(SLICE_NETLIST) --chains $(BAD)/count.txt)

bad-unparsed:
	$(call MUTATE,unparsed,2,unparsed.txt)
	$(call expect_failure,unparsed,2,--top mlse_slice --netlist $(SLICE_NETLIST) --chains $(BAD)/unparsed.txt)

bad-missing-file:
	@mkdir -p $(BAD) && echo '^scan flush: error: missing chain file .*/no_such_file.txt$$' > $(BAD)/missing-file.expected
	$(call expect_failure,missing-file,2,--top mlse_slice --netlist $(SLICE_NETLIST) \
		--chains $(BAD)/no_such_file.txt)

bad-missing-tool:
	@mkdir -p $(BAD) && echo '^scan flush: error: .*/no_such_iverilog not found$$' > $(BAD)/missing-tool.expected
	$(call expect_failure,missing-tool,2,--iverilog $(BAD)/no_such_iverilog --top mlse_slice \
		--netlist $(SLICE_NETLIST) --chains $(SLICE_CHAINS))

clean:
	rm -rf $(BUILD)
