SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/checks/flat_timing
BAD := $(BUILD)/bad

# sign-off output folders, relative to the repository or absolute
SLICE_OUT ?= build/signoff/mlse_slice
TOP_OUT ?= build/signoff/parakeet_mlse

CORNERS ?= SS TT FF
MODES ?= func scan_shift
JOBS ?= 4
TIME_LIMIT ?= 3600
STA := sta -no_init -no_splash -threads 1 -exit

SLICE := mlse_slice
TOP := parakeet_mlse
INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
SLICE_CLOCK := clk

# worst setup allowed in ps, at every corner and mode: release 1.2's figure at the top
SETUP_FLOOR_$(TOP) ?= 10.5
SETUP_FLOOR_$(SLICE) ?= 0

resolve = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
netlist = $(call resolve,$(1))/layout/final.v
spef = $(call resolve,$(1))/parasitics/$(2).spef
sdc = $(ROOT)/constraints/$(1).$(2).sdc

# inputs of each level, for a corner
SLICE_NETLISTS = $(call netlist,$(SLICE_OUT))
SLICE_PARASITICS = $(call spef,$(SLICE_OUT),$(1))
TOP_NETLISTS = $(call netlist,$(SLICE_OUT)) $(call netlist,$(TOP_OUT))
TOP_PARASITICS = $(call spef,$(TOP_OUT),$(1)) $(foreach instance,$(INSTANCES),$(instance)=$(call spef,$(SLICE_OUT),$(1)))

# run report, design, corner, mode, sdc, netlists, parasitics. Leaves the exit status in $$status.
define run
	mkdir -p $(dir $(1)); \
	cd $(ROOT) && BLOCK_CLOCKS=$(SLICE_CLOCK) SETUP_FLOOR=$(SETUP_FLOOR_$(strip $(2))) DESIGN=$(strip $(2)) CORNER=$(strip $(3)) MODE=$(strip $(4)) SDC=$(strip $(5)) \
	    NETLISTS="$(strip $(6))" PARASITICS="$(strip $(7))" REPORT=$(1).rpt \
	    timeout $(TIME_LIMIT) $(STA) checks/flat_timing/flat_timing.tcl > $(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "flat $(2) $(3) $(4): time-out after $(TIME_LIMIT) s" >> $(1).log; fi; \
	if ! grep -q -E '^flat .*: (PASS|FAIL)$$' $(1).log; then \
	    tail -n 5 $(1).log; echo "flat $(2) $(3) $(4): exit $$status without a verdict" >> $(1).log; \
	    [ $$status -ne 0 ] || status=1; \
	fi
endef

# flat design, corner, mode, netlists, parasitics
define flat
	@start=$$(date +%s); \
	$(call run,$(BUILD)/$(1)/$(2)_$(3),$(1),$(2),$(3),$(call sdc,$(1),$(3)),$(4),$(5)); \
	grep -E '^flat ' $(BUILD)/$(1)/$(2)_$(3).log; \
	echo "flat $(1) $(2) $(3): $$(( $$(date +%s) - start )) s, report in $(BUILD)/$(1)/$(2)_$(3).rpt"; \
	exit $$status
endef

SLICE_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),slice-$(corner)-$(mode)))
TOP_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),top-$(corner)-$(mode)))
BAD_RUNS := bad-net bad-instance bad-link bad-cell bad-unparsed bad-syntax bad-missing bad-slack bad-floor \
	bad-unconstrained

.PHONY: all slice top bad clean $(BAD_RUNS)

all: slice top bad

slice:
	@$(MAKE) --no-print-directory -k -j$(JOBS) $(SLICE_RUNS)

top:
	@$(MAKE) --no-print-directory -k -j$(JOBS) $(TOP_RUNS)

bad:
	@$(MAKE) --no-print-directory -k -j$(JOBS) $(BAD_RUNS)

slice-%:
	$(call flat,$(SLICE),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(SLICE_NETLISTS), \
		$(call SLICE_PARASITICS,$(word 1,$(subst -, ,$*))))

top-%:
	$(call flat,$(TOP),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(TOP_NETLISTS), \
		$(call TOP_PARASITICS,$(word 1,$(subst -, ,$*))))

# bad inputs, at TT in the functional mode. Each must fail with the exit status given and print a line
# that matches the pattern.
# expect_failure name, exit status, pattern, design, sdc, netlists, parasitics
define expect_failure
	@$(call run,$(BAD)/$(1),$(4),TT,func,$(5),$(6),$(7)); \
	grep -E '^flat ' $(BAD)/$(1).log; \
	if [ $$status -ne $(2) ]; then echo "bad $(1): exit status $$status, expected $(2)"; exit 1; fi; \
	if ! grep -q -E -- '$(3)' $(BAD)/$(1).log; then echo "bad $(1): no line matches $(3)"; exit 1; fi; \
	echo "bad $(1): failed as expected"
endef

SLICE_SPEF_TT = $(call spef,$(SLICE_OUT),TT)

# one net of the slice without parasitics
bad-net:
	@mkdir -p $(BAD)
	@awk '/^\*D_NET/ && !done { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
		$(SLICE_SPEF_TT) > $(BAD)/net_left_out.spef
	$(call expect_failure,net,1,drivers with (loads but no parasitics|partially annotated nets),$(SLICE), \
		$(call sdc,$(SLICE),func),$(SLICE_NETLISTS),$(BAD)/net_left_out.spef)

# the whole block with the last slice's SPEF left out
bad-instance:
	$(call expect_failure,instance,1,drivers with (loads but no parasitics|partially annotated nets),$(TOP), \
		$(call sdc,$(TOP),func),$(TOP_NETLISTS),$(filter-out u_slice3=%,$(call TOP_PARASITICS,TT)))

# the whole block with a slice netlist whose module has another name, so no slice instance links
bad-link:
	@mkdir -p $(BAD)
	@sed -E 's/^module $(SLICE)\b/module $(SLICE)_renamed/' $(call netlist,$(SLICE_OUT)) > $(BAD)/renamed_slice.v
	$(call expect_failure,link,1,neither a Liberty cell nor a module.* u_slice[0-3] \($(SLICE)\),$(TOP),$(call sdc,$(TOP),func), \
		$(BAD)/renamed_slice.v $(call netlist,$(TOP_OUT)),$(call TOP_PARASITICS,TT))

# the slice with one flop of a cell that no library has
bad-cell:
	@mkdir -p $(BAD)
	@awk '!done && /^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ / { sub(/SDFHx[0-9]_ASAP7_75t_[A-Z]+/, "SDFHx9_ASAP7_75t_X"); done = 1 } { print }' \
		$(call netlist,$(SLICE_OUT)) > $(BAD)/unknown_cell.v
	@grep -q SDFHx9_ASAP7_75t_X $(BAD)/unknown_cell.v
	$(call expect_failure,cell,1,neither a Liberty cell nor a module.*SDFHx9_ASAP7_75t_X,$(SLICE),$(call sdc,$(SLICE),func), \
		$(BAD)/unknown_cell.v,$(SLICE_SPEF_TT))

# a connection in the SPEF to a pin that the netlist lacks
bad-unparsed:
	@mkdir -p $(BAD)
	@awk '!done && /^\*I / { sub(/:[A-Za-z0-9_]+ /, ":NOSUCHPIN "); done = 1 } { print }' \
		$(SLICE_SPEF_TT) > $(BAD)/unknown_pin.spef
	$(call expect_failure,unparsed,1,Warning .*not found,$(SLICE),$(call sdc,$(SLICE),func), \
		$(SLICE_NETLISTS),$(BAD)/unknown_pin.spef)

# a line that is no SPEF at all
bad-syntax:
	@mkdir -p $(BAD)
	@awk '/^\*D_NET/ && !done { print "this line is not SPEF"; done = 1 } { print }' $(SLICE_SPEF_TT) > $(BAD)/syntax.spef
	$(call expect_failure,syntax,1,syntax error,$(SLICE),$(call sdc,$(SLICE),func),$(SLICE_NETLISTS), \
		$(BAD)/syntax.spef)

bad-missing:
	$(call expect_failure,missing,2,missing .*/no_such_file.spef,$(SLICE),$(call sdc,$(SLICE),func), \
		$(SLICE_NETLISTS),$(BAD)/no_such_file.spef)

# a 600 ps clock, which the slice cannot meet
bad-slack:
	@mkdir -p $(BAD)
	@sed -E 's/^(create_clock .*-period )1250 /\1600 /' $(call sdc,$(SLICE),func) > $(BAD)/fast_clock.sdc
	@grep -q -- '-period 600 ' $(BAD)/fast_clock.sdc
	$(call expect_failure,slack,1,[0-9]+ setup endpoints fail,$(SLICE),$(BAD)/fast_clock.sdc, \
		$(SLICE_NETLISTS),$(SLICE_SPEF_TT))

# a setup floor above the slice's slack
bad-floor: SETUP_FLOOR_$(SLICE) := 1000
bad-floor:
	$(call expect_failure,floor,1,setup WNS [+0-9.]+ ps is under the floor of 1000 ps,$(SLICE),$(call sdc,$(SLICE),func), \
		$(SLICE_NETLISTS),$(SLICE_SPEF_TT))

# the output delays left out
bad-unconstrained:
	@mkdir -p $(BAD)
	@grep -v '^set_output_delay' $(call sdc,$(SLICE),func) > $(BAD)/no_output_delay.sdc
	$(call expect_failure,unconstrained,1,check_setup: There are [0-9]+ unconstrained endpoints,$(SLICE),$(BAD)/no_output_delay.sdc, \
		$(SLICE_NETLISTS),$(SLICE_SPEF_TT))

clean:
	rm -rf $(BUILD)
