SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/checks/clock_tree
BAD := $(BUILD)/bad
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

# sign-off output folders and the slice's timing views, relative to the repository or absolute
SLICE_OUT ?= build/signoff/mlse_slice
TOP_OUT ?= build/signoff/parakeet_mlse
SLICE_VIEWS ?= build/mlse_slice

# spread of the top's clk registers at SS, in ps
LIMIT ?= 50

# port skew of the top's registers at every corner, in ps. The target is reported, not held.
PORT_LIMIT ?= 11.0
PORT_TARGET ?= 7.55

# worst slew at the top's register clock pins at TT, and worst slew of any top pin with a slew limit at SS, TT
# and FF, both with the slice as its timing view, in ps. The targets are reported, not held.
CLOCK_SLEW_LIMIT ?= 34.2
CLOCK_SLEW_TARGET ?= 32.8
SIGNAL_SLEW_LIMIT ?= 244.3
SIGNAL_SLEW_TARGET ?= 242.5

CORNERS := SS TT FF
JOBS ?= 4
TIME_LIMIT ?= 1800
STA := sta -no_init -no_splash -threads 1 -exit

SLICE := mlse_slice
TOP := parakeet_mlse
INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEFS := $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)
TOP_SRAMS := fakeram_256x64 fakeram7_128x64

resolve = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
netlist = $(call resolve,$(1))/layout/final.v
spef = $(call resolve,$(1))/parasitics/$(2).spef
sdc = $(ROOT)/constraints/$(1).func.sdc

TOP_SPEF = $(call spef,$(TOP_OUT),$(1))
SLICE_SPEF = $(call spef,$(SLICE_OUT),$(1))
FLAT_PARASITICS = $(call TOP_SPEF,$(1)) $(foreach instance,$(INSTANCES),$(instance)=$(call SLICE_SPEF,$(1)))

# session name, corner, design, netlists, parasitics, views, signal slew file. The log ends in a sink count or
# FAIL.
define session
	@mkdir -p $(SESSIONS)
	@cd $(ROOT) && BLOCK_CLOCKS=clk DESIGN=$(3) CORNER=$(2) SDC=$(call sdc,$(3)) NETLISTS="$(strip $(4))" \
	    PARASITICS="$(strip $(5))" VIEWS="$(strip $(6))" SIGNAL_SLEWS="$(strip $(7))" SINKS=$(SESSIONS)/$(1)_$(2).csv \
	    timeout $(TIME_LIMIT) $(STA) checks/clock_tree/clock_tree.tcl > $(SESSIONS)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "clock tree $(3) $(2): time-out after $(TIME_LIMIT) s" >> $(SESSIONS)/$(1)_$(2).log; fi; \
	grep -E '^clock tree .*: ([0-9]+ sinks written|FAIL)$$' $(SESSIONS)/$(1)_$(2).log || tail -n 3 $(SESSIONS)/$(1)_$(2).log; \
	exit $$status
endef

SESSIONS = $(BUILD)/sessions
SESSION_RUNS := $(foreach corner,$(CORNERS),flat-$(corner) view-$(corner) slice-$(corner))

.PHONY: report sessions bad bad-limit bad-port bad-clock-slew bad-signal-slew bad-missing bad-instance bad-view clean

report:
	@rm -rf $(SESSIONS)
	@$(MAKE) --no-print-directory -k -j$(JOBS) sessions; \
	$(PYTHON) clock_tree.py --sessions $(SESSIONS) --top $(TOP) --slice $(SLICE) \
	    --top-def $(call resolve,$(TOP_OUT))/layout/final.def --top-netlist $(call netlist,$(TOP_OUT)) \
	    --slice-def $(call resolve,$(SLICE_OUT))/layout/final.def --slice-netlist $(call netlist,$(SLICE_OUT)) \
	    $(addprefix --lef ,$(LEFS)) $(addprefix --sram ,$(TOP_SRAMS)) --limit $(LIMIT) \
	    --port-limit $(PORT_LIMIT) --port-target $(PORT_TARGET) \
	    --clock-slew-limit $(CLOCK_SLEW_LIMIT) --clock-slew-target $(CLOCK_SLEW_TARGET) \
	    --signal-slew-limit $(SIGNAL_SLEW_LIMIT) --signal-slew-target $(SIGNAL_SLEW_TARGET) --build $(BUILD)

sessions: $(SESSION_RUNS)

# both netlists, the slice's SPEF on every instance
flat-%:
	$(call session,flat,$*,$(TOP),$(call netlist,$(SLICE_OUT)) $(call netlist,$(TOP_OUT)),$(call FLAT_PARASITICS,$*))

# the top with the slice's timing view, for the arrival at the slice's clock pin and the top's slews
view-%:
	$(call session,view,$*,$(TOP),$(call netlist,$(TOP_OUT)),$(call TOP_SPEF,$*),\
		$(call resolve,$(SLICE_VIEWS))/$(SLICE)_$*.lib,$(SESSIONS)/view_$*_slews.csv)

slice-%:
	$(call session,slice,$*,$(SLICE),$(call netlist,$(SLICE_OUT)),$(call SLICE_SPEF,$*))

# bad inputs. Each runs the whole report, which must exit with the status given and print a verdict line that
# matches the pattern.
# expect_failure name, exit status, pattern, make variables
define expect_failure
	@mkdir -p $(BAD)
	@$(MAKE) --no-print-directory report BUILD=$(BAD)/$(1) $(4) > $(BAD)/$(1).log 2>&1; \
	status=$$(sed -n 's/^make.*report\] Error \([0-9]*\)$$/\1/p' $(BAD)/$(1).log | tail -n 1); \
	status=$${status:-0}; \
	grep -E '^clock_tree: FAIL' $(BAD)/$(1).log; \
	if [ $$status -ne $(2) ]; then echo "bad $(1): exit status $$status, expected $(2)"; exit 1; fi; \
	if ! grep -q -E -- '$(3)' $(BAD)/$(1).log; then echo "bad $(1): no line matches $(3)"; exit 1; fi; \
	echo "bad $(1): failed as expected"
endef

bad: bad-limit bad-port bad-clock-slew bad-signal-slew bad-missing bad-instance bad-view

# a limit below the measured spread
bad-limit:
	$(call expect_failure,limit,1,^clock_tree: FAIL \(spread SS [0-9.]+ ps over the limit of 10.0 ps(; .*)?\)$$,LIMIT=10)

# a port skew limit below every corner's
bad-port:
	$(call expect_failure,port,1,^clock_tree: FAIL \((.*; )?port skew (SS|TT|FF) (clk|ctrl_clk) [0-9.]+ ps over the limit of 1.0 ps( and [0-9]+ more)?\)$$,\
		PORT_LIMIT=1)

# slew limits below the measured slews
bad-clock-slew:
	$(call expect_failure,clock_slew,1,^clock_tree: FAIL \((.*; )?clock slew TT [0-9.]+ ps at \S+ over the limit of 1.0 ps(; .*)?\)$$,\
		CLOCK_SLEW_LIMIT=1)

bad-signal-slew:
	$(call expect_failure,signal_slew,1,^clock_tree: FAIL \((.*; )?signal slew (SS|TT|FF) [0-9.]+ ps at \S+ over the limit of 1.0 ps( and [0-9]+ more)?(; .*)?\)$$,\
		SIGNAL_SLEW_LIMIT=1)

# a copy of the top's folder without its SS parasitics
bad-missing:
	@rm -rf $(BAD)/missing_top && mkdir -p $(BAD)/missing_top/layout $(BAD)/missing_top/parasitics
	@ln -s $(call resolve,$(TOP_OUT))/layout/final.v $(call resolve,$(TOP_OUT))/layout/final.def $(BAD)/missing_top/layout/
	@ln -s $(call spef,$(TOP_OUT),FF) $(BAD)/missing_top/parasitics/
	$(call expect_failure,missing,2,^clock_tree: FAIL \(error: flat SS session failed: .*missing .*/missing_top/parasitics/SS.spef\)$$,\
		TOP_OUT=$(BAD)/missing_top)

# the last slice instance without its SPEF, so its nets have no parasitics
bad-instance:
	$(call expect_failure,instance,2,^clock_tree: FAIL \(error: flat SS session failed: .*drivers with loads lack parasitics\)$$,\
		INSTANCES="u_slice0 u_slice1 u_slice2")

# no timing view of the slice, so no pin arrival
bad-view:
	$(call expect_failure,view,2,^clock_tree: FAIL \(error: view SS session failed: .*missing .*/no_such_views/mlse_slice_SS.lib\)$$,\
		SLICE_VIEWS=$(BAD)/no_such_views)

clean:
	rm -rf $(BUILD)
