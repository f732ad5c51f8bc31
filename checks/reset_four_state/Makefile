SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/checks/reset_four_state
TIME_LIMIT ?= 1800

# netlists, relative to the repository or absolute
NETLIST_TOP ?= build/parakeet_mlse/6_final.v
NETLIST_SLICE ?= build/mlse_slice/6_final.v
CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

resolve = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
TOP_NETLIST := $(call resolve,$(NETLIST_TOP))
SLICE_NETLIST := $(call resolve,$(NETLIST_SLICE))

BENCH := $(ROOT)/checks/reset_four_state/reset_four_state_tb.sv
MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.v))
RTL := $(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/slice/*.v $(ROOT)/rtl/top/*.v)) \
	$(ROOT)/tests/slice/ICGx1_ASAP7_75t_R.v
CELL_MODELS := $(sort $(wildcard $(CELLS)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELLS)/empty.v

RUNS := both core control

# trellis size for an RTL run other than the default, e.g. make rtl STATES=16
STATES ?=
RTL_BUILD := $(BUILD)/rtl$(if $(STATES),_s$(STATES))

# compile: folder, sources. A trellis size given on the command line comes in through a configuration
# header in the build folder, searched before rtl/. Icarus reads a missing output bit as zero, so a port
# narrower than the testbench's stops the check.
define compile
	@mkdir -p $(1)/include
	@echo "compiling into $(1)"
	@$(if $(STATES),echo '`define MLSE_STATES $(STATES)' > $(1)/include/mlse_config.vh,rm -f $(1)/include/mlse_config.vh)
	@iverilog -g2012 -I$(1)/include -I$(ROOT)/rtl -s reset_four_state_tb -o $(1)/sim.vvp $(BENCH) $(2) > $(1)/compile.log 2>&1 \
		|| { grep -v '^.*sorry: ifnone' $(1)/compile.log | tail -n 20; echo "reset_four_state: compile failed"; exit 1; }
	@! grep -E 'warning: Port .* of module parakeet_mlse expects' $(1)/compile.log \
		|| { echo "reset_four_state: the design's ports are not as wide as the testbench's"; exit 1; }
endef

# simulate: folder, runs. Every run goes ahead, and the target fails after the last if any run failed.
define simulate
	status=0; \
	for run in $(2); do \
	    log=$(1)/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout $(TIME_LIMIT) vvp -n $(1)/sim.vvp +run=$$run > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	    grep -E "^$$run " $$log; \
	    if [ $$code -eq 124 ]; then \
	        echo "reset_four_state $$run: FAIL, time-out after $(TIME_LIMIT) s"; status=1; \
	    elif [ $$code -ne 0 ] || ! grep -q "^reset_four_state $$run: PASS" $$log; then \
	        grep -E "^reset_four_state $$run: FAIL" $$log || { tail -n 5 $$log; echo "reset_four_state $$run: FAIL, exit $$code"; }; \
	        status=1; \
	    else \
	        echo "reset_four_state $$run: PASS"; \
	    fi; \
	    echo "$$run: $$seconds s"; \
	done; \
	exit $$status
endef

.PHONY: all rtl netlist bad clean

all: rtl bad

rtl:
	$(call compile,$(RTL_BUILD),$(RTL) $(MODELS))
	@$(call simulate,$(RTL_BUILD),$(RUNS))

# The netlists use cells of three threshold voltages, and only the RVT models are read, so every
# _L and _SL cell is renamed to its _R twin in a copy in the build folder.
netlist:
	@for file in $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS) $(MODELS); do \
	    [ -f $$file ] || { echo "reset_four_state: missing $$file"; exit 1; }; \
	done
	@[ -n "$(filter %SEQ_RVT_TT_220101.v,$(CELL_MODELS))" ] || { echo "reset_four_state: no cell models in $(CELLS)"; exit 1; }
	@mkdir -p $(BUILD)/netlist
	@for pair in top:$(TOP_NETLIST) slice:$(SLICE_NETLIST); do \
	    sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t)_(L|SL)(\s)/\1_R\3/' $${pair#*:} > $(BUILD)/netlist/$${pair%%:*}.v || exit 1; \
	    if grep -qE '_ASAP7_75t_(L|SL)\b' $(BUILD)/netlist/$${pair%%:*}.v; then \
	        grep -m 3 -nE '_ASAP7_75t_(L|SL)\b' $(BUILD)/netlist/$${pair%%:*}.v; \
	        echo "reset_four_state: cells left unmapped in $${pair#*:}"; exit 1; \
	    fi; \
	    echo "$${pair%%:*}: $${pair#*:}"; \
	done
	$(call compile,$(BUILD)/netlist,$(BUILD)/netlist/top.v $(BUILD)/netlist/slice.v $(MODELS) $(CELL_MODELS))
	@$(call simulate,$(BUILD)/netlist,$(RUNS))

# Both resets are left high, so the check must report unknown outputs and exit non-zero.
bad:
	$(call compile,$(RTL_BUILD),$(RTL) $(MODELS))
	@if ( $(call simulate,$(RTL_BUILD),none) ) > $(RTL_BUILD)/bad.out 2>&1; then \
	    cat $(RTL_BUILD)/bad.out; echo "reset_four_state bad: the check passed without a reset"; exit 1; \
	fi
	@cat $(RTL_BUILD)/bad.out
	@grep -q '^none .* FAIL  first unknown at ' $(RTL_BUILD)/bad.out \
		|| { echo "reset_four_state bad: failed, but reported no unknown output"; exit 1; }
	@echo "reset_four_state bad: PASS, unknown outputs reported"

clean:
	rm -rf $(BUILD)
