SHELL := /bin/bash
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/checks/ir_instances
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

SLICE_RUN ?= $(ROOT)/build/signoff/mlse_slice
TOP_RUN ?= $(ROOT)/build/signoff/parakeet_mlse
SLICE_DEF ?= $(ROOT)/build/mlse_slice/6_final.def
SLICE_LEF ?= $(ROOT)/build/mlse_slice/mlse_slice.lef
TOP_DEF ?= $(ROOT)/build/parakeet_mlse/6_final.def
TOP_ODB ?= $(ROOT)/build/parakeet_mlse/6_final.odb
SLICE_ODB ?= $(ROOT)/build/mlse_slice/6_final.odb
BUMPS ?= $(ROOT)/build/parakeet_mlse/bumps.csv
comma := ,
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
THREADS ?= 4

SLICE_ARGUMENTS = --slice-run $(1) --slice-limits $(ROOT)/signoff/mlse_slice.limits.toml --slice-def $(SLICE_DEF) \
	--slice-macro-lef $(KIT_LEF)/fakeram7_256x32.lef
# top run, slice database
TOP_ARGUMENTS = --top-run $(1) --top-limits $(ROOT)/signoff/parakeet_mlse.limits.toml --top-def $(TOP_DEF) \
	--top-odb $(TOP_ODB) --slice-odb $(or $(2),$(SLICE_ODB)) \
	--top-macro-lef $(KIT_LEF)/fakeram_256x64.lef --top-macro-lef $(KIT_LEF)/fakeram7_128x64.lef \
	--slice-lef $(SLICE_LEF) --bumps $(BUMPS) --settings $(ROOT)/flow/settings.tcl --threads $(THREADS)

REPORT := $(PYTHON) ir_instances.py
BAD := $(BUILD)/bad

.PHONY: report slice bad bad-column bad-unparsed bad-missing bad-instance bad-database bad-cells bad-limit clean

report: bad
	$(REPORT) $(call SLICE_ARGUMENTS,$(SLICE_RUN)) $(call TOP_ARGUMENTS,$(TOP_RUN)) --build $(BUILD)

# the slice's figures and maps alone, before the top is routed
slice: bad-column bad-unparsed bad-missing
	$(REPORT) $(call SLICE_ARGUMENTS,$(SLICE_RUN)) --build $(BUILD)/slice

# bad inputs. The report must exit with the status given and print a line that matches the pattern.
# expect_failure name, exit status, pattern, report arguments
define expect_failure
	@$(REPORT) $(4) --build $(BAD)/$(1)/out > $(BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ]; then \
	    cat $(BAD)/$(1).log; echo "bad $(1): exit status $$status, expected $(2)"; exit 1; \
	fi; \
	if ! grep -E -q -- '$(3)' $(BAD)/$(1).log; then \
	    cat $(BAD)/$(1).log; echo "bad $(1): no line matches $(3)"; exit 1; \
	fi; \
	grep -E -- '$(3)' $(BAD)/$(1).log; \
	echo "bad $(1): failed as expected"
endef

MUTATE = @mkdir -p $(BAD) && $(PYTHON) bad_inputs.py $(1) --copy $(BAD)/$(2)/run

bad: bad-column bad-unparsed bad-missing bad-instance bad-database bad-cells bad-limit

bad-column:
	$(call MUTATE,column,column) --run $(SLICE_RUN) --net VSS
	$(call expect_failure,column,2,^ir instances: error: .*/VSS\.voltage\.csv: missing column .Voltage.$$,\
		$(call SLICE_ARGUMENTS,$(BAD)/column/run))

bad-unparsed:
	$(call MUTATE,unparsed,unparsed) --run $(SLICE_RUN)
	$(call expect_failure,unparsed,2,^ir instances: error: .*/VDD\.voltage\.csv:[0-9]+: unparsed line: ,\
		$(call SLICE_ARGUMENTS,$(BAD)/unparsed/run))

bad-missing:
	$(call MUTATE,missing,missing) --run $(SLICE_RUN)
	$(call expect_failure,missing,2,^ir instances: error: missing file .*/VDD\.voltage\.csv$$,\
		$(call SLICE_ARGUMENTS,$(BAD)/missing/run))

# u_slice2 without any node in the top's VDD solution
bad-instance:
	$(call MUTATE,instance,instance) --run $(TOP_RUN) --instance u_slice2
	$(call expect_failure,instance,2,^ir instances: error: u_slice2: no VDD node in parakeet_mlse.s voltage file$$,\
		$(call SLICE_ARGUMENTS,$(SLICE_RUN)) $(call TOP_ARGUMENTS,$(BAD)/instance/run))

# the top's database given as the slice's
bad-database:
	@mkdir -p $(BAD)
	$(call expect_failure,database,2,^ir instances: error: .* is not the database that mlse_slice.s VDD run read ,\
		$(call SLICE_ARGUMENTS,$(SLICE_RUN)) $(call TOP_ARGUMENTS,$(TOP_RUN),$(TOP_ODB)))

# the slice's database without 100 of its cells, as its sign-off run would have read it
bad-cells:
	$(call MUTATE,cells,cells) --run $(SLICE_RUN) --odb $(SLICE_ODB) --count 100
	$(call expect_failure,cells,2,^ir instances: error: u_slice0: [0-9]+ cells in the flat model$(comma) but the slice.s DEF,\
		$(call SLICE_ARGUMENTS,$(BAD)/cells/run) $(call TOP_ARGUMENTS,$(TOP_RUN),$(BAD)/cells/run/mlse_slice.odb))

# twenty times the power on every instance of the top's VDD run. The top's own voltage files are kept, so
# the two-level sum still passes and only the flat solution can fail.
bad-limit:
	$(call MUTATE,load,limit) --run $(TOP_RUN) --factor 20
	$(call expect_failure,limit,1,^ir instances: FAIL$(comma) 5 rows over 21.00 mV$$,\
		$(call SLICE_ARGUMENTS,$(SLICE_RUN)) $(call TOP_ARGUMENTS,$(BAD)/limit/run))

clean:
	rm -rf $(BUILD)
