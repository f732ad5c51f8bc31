SHELL := /bin/bash
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads 8 -exit
OPENROAD_LATE := openroad -no_init -threads 6 -exit
KLAYOUT := klayout -zz
YOSYS := yosys -q -c
PYTHON := $(or $(PYTHON_EXE),python3)

SLICE := mlse_slice
TOP := parakeet_mlse

SLICE_RTL := rtl/mlse_config.vh $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.v))
SETTINGS := flow/settings.tcl

# trellis size for a synthesis other than the RTL's default, e.g. make slice-synth STATES=8
STATES ?=

# a stage runs only when the content of its inputs, or of the stage before it, has changed. Its stamp keeps
# the hash of those inputs, so a build folder brought back from elsewhere resumes at the stage that changed.
# run_stage level, stage, inputs, command
define run_stage
	@mkdir -p build/$(1)/logs
	@sums=$$(sha256sum $(3)) || exit 1; \
	hash=$$( { echo "STATES=$(STATES)"; echo "$$sums"; } | sha256sum | cut -c1-64 ); \
	stamp=build/$(1)/$(2).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	    start=$$(date +%s); \
	    if ! ( $(4) ) > build/$(1)/logs/$(2).log 2>&1; then \
	        tail -n 20 build/$(1)/logs/$(2).log; \
	        echo "$(1) $(2): failed"; \
	        exit 1; \
	    fi; \
	    echo "$$hash" > $$stamp; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all slice top slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-views slice-image \
	slice-stitch slice-cts slice-grt slice-route slice-eco slice-final slice-final-views \
	top-synth top-floorplan top-pdn top-scan top-place top-stitch top-cts top-grt top-route top-eco top-final \
	top-final-views ci-flow check-floorplan check-floorplan-bad check-layout signoff \
	cell-counts test clean

all: top-place check-floorplan

slice: slice-place slice-views slice-image

top: top-place

# slice
slice-synth:
	$(call run_stage,$(SLICE),synth,$(SLICE_RTL) flow/synth.tcl $(SETTINGS), \
		LEVEL=$(SLICE) STATES=$(STATES) SYNTH_OUT=build/$(SLICE) $(YOSYS) flow/synth.tcl)

slice-floorplan: slice-synth
	$(call run_stage,$(SLICE),floorplan,build/$(SLICE)/synth.stamp flow/floorplan.tcl flow/$(SLICE).pins \
		constraints/$(SLICE).func.sdc $(SETTINGS), LEVEL=$(SLICE) $(OPENROAD) flow/floorplan.tcl)

slice-pdn: slice-floorplan
	$(call run_stage,$(SLICE),pdn,build/$(SLICE)/floorplan.stamp flow/pdn.tcl $(SETTINGS), \
		LEVEL=$(SLICE) $(OPENROAD) flow/pdn.tcl)

slice-scan: slice-pdn
	$(call run_stage,$(SLICE),scan,build/$(SLICE)/pdn.stamp flow/scan.tcl $(SETTINGS), \
		LEVEL=$(SLICE) $(OPENROAD) flow/scan.tcl)

slice-place: slice-scan
	$(call run_stage,$(SLICE),place,build/$(SLICE)/scan.stamp flow/place.tcl constraints/$(SLICE).func.sdc \
		$(SETTINGS), LEVEL=$(SLICE) $(OPENROAD) flow/place.tcl)

# views of the placed slice for CI's top placement, one session a corner, so that no view takes another
# corner's delays
slice-views: slice-place
	$(call run_stage,$(SLICE),views,build/$(SLICE)/place.stamp flow/views.tcl constraints/$(SLICE).func.sdc \
		$(SETTINGS), for corner in SS TT FF; do LEVEL=$(SLICE) CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done)

slice-image: slice-place
	$(call run_stage,$(SLICE),image,build/$(SLICE)/place.stamp flow/layout_image.py $(SETTINGS), \
		LEVEL=$(SLICE) $(PYTHON) flow/layout_image.py build/$(SLICE)/3_place.def build/$(SLICE)/3_place.png)

# slice, from placement to GDS
slice-stitch: slice-place
	$(call run_stage,$(SLICE),stitch,build/$(SLICE)/place.stamp flow/scan_stitch.tcl constraints/$(SLICE).func.sdc \
		$(SETTINGS), LEVEL=$(SLICE) $(OPENROAD_LATE) flow/scan_stitch.tcl)

slice-cts: slice-stitch
	$(call run_stage,$(SLICE),cts,build/$(SLICE)/stitch.stamp flow/cts.tcl flow/slice_clock.tcl constraints/$(SLICE).func.sdc \
		$(SETTINGS), LEVEL=$(SLICE) $(OPENROAD_LATE) flow/cts.tcl)

slice-grt: slice-cts
	$(call run_stage,$(SLICE),grt,build/$(SLICE)/cts.stamp flow/global_route.tcl constraints/$(SLICE).func.sdc \
		$(SETTINGS), LEVEL=$(SLICE) $(OPENROAD_LATE) flow/global_route.tcl)

slice-route: slice-grt
	$(call run_stage,$(SLICE),route,build/$(SLICE)/grt.stamp flow/detail_route.tcl $(SETTINGS), \
		LEVEL=$(SLICE) $(OPENROAD_LATE) flow/detail_route.tcl)

# the GDS takes the kit's cell layouts as instances. The SRAM abstracts have no layout in the kit.
ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_256x32.lef
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# repair on the extracted routing where timing or the hold margin is missed
slice-eco: slice-route
	$(call run_stage,$(SLICE),eco,build/$(SLICE)/route.stamp flow/extract.tcl flow/eco.tcl flow/eco_markers.tcl \
		constraints/$(SLICE).func.sdc $(SETTINGS), \
		LEVEL=$(SLICE) $(OPENROAD_LATE) flow/extract.tcl && LEVEL=$(SLICE) $(OPENROAD_LATE) flow/eco.tcl)

slice-final: slice-eco
	$(call run_stage,$(SLICE),final,build/$(SLICE)/eco.stamp flow/final.tcl $(SETTINGS), \
		LEVEL=$(SLICE) $(OPENROAD_LATE) flow/final.tcl && \
		$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
			--output build/$(SLICE)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir build/$(SLICE) && \
		GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=$(SLICE) -rd in_def=build/$(SLICE)/6_final.def \
			-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=build/$(SLICE)/6_final.gds \
			-rd tech_file=build/$(SLICE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# the routed slice's hand-off views, which the top is built on, one session a corner
slice-final-views: slice-final
	$(call run_stage,$(SLICE),final_views,build/$(SLICE)/final.stamp flow/final_views.tcl \
		constraints/$(SLICE).func.sdc $(SETTINGS), \
		for corner in SS TT FF; do LEVEL=$(SLICE) CORNER=$$corner $(OPENROAD_LATE) flow/final_views.tcl || exit 1; done)

# top. It is built on the routed slice's views, or with SLICE_VIEWS=placed on the placed slice's, as in CI,
# and every top stage restarts when the content of those views changes.
SLICE_VIEWS ?= final
ifeq ($(SLICE_VIEWS),placed)
SLICE_VIEW_DIR := build/$(SLICE)/placed
SLICE_VIEW_STAGE := slice-views
else
SLICE_VIEW_DIR := build/$(SLICE)
SLICE_VIEW_STAGE := slice-final-views
endif
SLICE_VIEW_FILES := $(SLICE_VIEW_DIR)/$(SLICE).lef $(foreach corner,SS TT FF,$(SLICE_VIEW_DIR)/$(SLICE)_$(corner).lib)
TOP_ENV := LEVEL=$(TOP) SLICE_VIEWS=$(SLICE_VIEW_DIR)

top-synth:
	$(call run_stage,$(TOP),synth,$(TOP_RTL) flow/synth.tcl $(SETTINGS), \
		LEVEL=$(TOP) STATES=$(STATES) SYNTH_OUT=build/$(TOP) $(YOSYS) flow/synth.tcl)

top-floorplan: top-synth $(SLICE_VIEW_STAGE)
	$(call run_stage,$(TOP),floorplan,build/$(TOP)/synth.stamp $(SLICE_VIEW_FILES) flow/floorplan.tcl \
		flow/$(TOP).pins constraints/$(TOP).func.sdc $(SETTINGS), $(TOP_ENV) $(OPENROAD) flow/floorplan.tcl)

top-pdn: top-floorplan
	$(call run_stage,$(TOP),pdn,build/$(TOP)/floorplan.stamp build/$(SLICE)/ir_sources.toml flow/pdn.tcl \
		$(SETTINGS), $(TOP_ENV) $(OPENROAD) flow/pdn.tcl)

top-scan: top-pdn
	$(call run_stage,$(TOP),scan,build/$(TOP)/pdn.stamp flow/scan.tcl $(SETTINGS), \
		$(TOP_ENV) $(OPENROAD) flow/scan.tcl)

top-place: top-scan
	$(call run_stage,$(TOP),place,build/$(TOP)/scan.stamp flow/place.tcl constraints/$(TOP).func.sdc \
		$(SETTINGS), $(TOP_ENV) $(OPENROAD) flow/place.tcl)

# top, from placement to GDS
top-stitch: top-place
	$(call run_stage,$(TOP),stitch,build/$(TOP)/place.stamp flow/scan_stitch.tcl constraints/$(TOP).func.sdc \
		$(SETTINGS), $(TOP_ENV) $(OPENROAD_LATE) flow/scan_stitch.tcl)

top-cts: top-stitch
	$(call run_stage,$(TOP),cts,build/$(TOP)/stitch.stamp flow/cts.tcl flow/strip_clock.tcl constraints/$(TOP).func.sdc \
		$(SETTINGS), $(TOP_ENV) $(OPENROAD_LATE) flow/cts.tcl)

top-grt: top-cts
	$(call run_stage,$(TOP),grt,build/$(TOP)/cts.stamp flow/global_route.tcl constraints/$(TOP).func.sdc \
		$(SETTINGS), $(TOP_ENV) $(OPENROAD_LATE) flow/global_route.tcl)

top-route: top-grt
	$(call run_stage,$(TOP),route,build/$(TOP)/grt.stamp flow/detail_route.tcl $(SETTINGS), \
		$(TOP_ENV) $(OPENROAD_LATE) flow/detail_route.tcl)

TOP_STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_128x64.lef $(SLICE_VIEW_DIR)/$(SLICE).lef

# the slice's GDS goes into the top's as the layout of its four instances
top-eco: top-route
	$(call run_stage,$(TOP),eco,build/$(TOP)/route.stamp flow/extract.tcl flow/eco.tcl flow/eco_markers.tcl \
		constraints/$(TOP).func.sdc $(SETTINGS), \
		$(TOP_ENV) $(OPENROAD_LATE) flow/extract.tcl && $(TOP_ENV) $(OPENROAD_LATE) flow/eco.tcl)

top-final: top-eco
	$(call run_stage,$(TOP),final,build/$(TOP)/eco.stamp build/$(SLICE)/final.stamp flow/final.tcl $(SETTINGS), \
		$(TOP_ENV) $(OPENROAD_LATE) flow/final.tcl && \
		$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
			--output build/$(TOP)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir build/$(TOP) && \
		GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=$(TOP) -rd in_def=build/$(TOP)/6_final.def \
			-rd in_files="$(STREAM_GDS) build/$(SLICE)/6_final.gds" -rd seal_file= \
			-rd out_file=build/$(TOP)/6_final.gds -rd tech_file=build/$(TOP)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py)

# the block's own hand-off views, one session a corner, written from both levels' netlists and parasitics
top-final-views: top-final slice-final-views
	$(call run_stage,$(TOP),final_views,build/$(TOP)/final.stamp build/$(SLICE)/final_views.stamp \
		flow/final_views.tcl constraints/$(TOP).func.sdc constraints/$(SLICE).func.sdc $(SETTINGS), \
		for corner in SS TT FF; do $(TOP_ENV) CORNER=$$corner $(OPENROAD_LATE) flow/final_views.tcl || exit 1; done)

# CI: the slice through global placement, failing on what the placement must never carry
ci-flow: slice-scan
	@mkdir -p build/$(SLICE)/logs
	LEVEL=$(SLICE) $(OPENROAD) flow/ci.tcl 2>&1 | tee build/$(SLICE)/logs/ci.log; exit $${PIPESTATUS[0]}

# floorplan and scan targets on the placed levels
check-floorplan: top-place
	LEVEL=$(SLICE) $(OPENROAD) flow/check_floorplan.tcl
	$(TOP_ENV) $(OPENROAD) flow/check_floorplan.tcl

# the floorplan, scan and layout targets on both routed levels: SLVT share, utilization, channels, pin
# order, signal layers and scan chains
check-layout: top-final
	LEVEL=$(SLICE) STAGE=final $(OPENROAD) flow/check_floorplan.tcl
	$(TOP_ENV) STAGE=final $(OPENROAD) flow/check_floorplan.tcl

# every level to GDS, the sign-off command at each and the project's own checks; hours, outside CI
signoff:
	bash checks/signoff.sh

# the check must fail on a pin order with two pins swapped, and on a slice without ten of its spare sets
check-floorplan-bad: slice-place
	@if LEVEL=$(SLICE) PINS=tests/floorplan/swapped.pins $(OPENROAD) flow/check_floorplan.tcl \
		> build/$(SLICE)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a swapped pin order"; exit 1; \
	fi
	@grep -F -f tests/floorplan/swapped.expected build/$(SLICE)/logs/check_floorplan_bad.log \
		|| { echo "check_floorplan failed, but not with the expected message"; exit 1; }
	@if LEVEL=$(SLICE) SPARE_DROP='s0*' $(OPENROAD) flow/check_floorplan.tcl \
		> build/$(SLICE)/logs/check_floorplan_spares_bad.log 2>&1; then \
	    echo "check_floorplan passed a slice without its first ten spare sets"; exit 1; \
	fi
	@grep -E "^FAIL spare-reach: .* lies [0-9.]+ um" build/$(SLICE)/logs/check_floorplan_spares_bad.log \
		|| { echo "check_floorplan failed, but not on spare reach"; exit 1; }

# every CI check: model, unit tests, the sign-off tool's bench and mutants, the flow and the floorplan check
test:
	bash tests/ci.sh

# cell counts at both trellis sizes, each in a folder of its own
cell-counts:
	@for states in 16 8; do \
	    for level in $(SLICE) $(TOP); do \
	        mkdir -p build/counts/$$level.$$states; \
	        LEVEL=$$level STATES=$$states SYNTH_OUT=build/counts/$$level.$$states $(YOSYS) flow/synth.tcl \
	            > build/counts/$$level.$$states/synth.log 2>&1 || exit 1; \
	        printf "%-14s STATES=%-3s %s\n" $$level $$states \
	            "$$(grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' build/counts/$$level.$$states/synth_stat.txt)"; \
	    done; \
	done

clean:
	rm -rf build/$(SLICE) build/$(TOP) build/counts

# cells and flops of every unit at both levels, from a synthesis that keeps the hierarchy. Clock gates,
# synchronizers, BIST engines and SRAM wrappers count with the unit that holds them, and the SRAMs and slices
# themselves are left out.
.PHONY: unit-counts
unit-counts:
	@pids=""; \
	for level in $(SLICE) $(TOP); do \
	    mkdir -p build/unit_counts/$$level; \
	    UNIT_STATS=1 LEVEL=$$level STATES=$(STATES) SYNTH_OUT=build/unit_counts/$$level $(YOSYS) flow/synth.tcl \
	        > build/unit_counts/$$level/synth.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do \
	    wait $$pid || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-counts: synthesis failed, logs in build/unit_counts/"; exit 1; fi
	@set -o pipefail; \
	for level in $(SLICE) $(TOP); do \
	    awk '/^=== / { module = $$2; next } \
	        module == "design" { next } \
	        NF == 3 && $$3 == "cells" { cells[module] += $$1; next } \
	        NF == 3 && $$3 ~ /^DFF/ { flops[module] += $$1 } \
	        NF == 3 && ($$3 ~ /^fakeram/ || $$3 == "mlse_slice") { cells[module] -= $$1 } \
	        END { \
	            for (module in cells) { \
	                split(module, part, "[$$]"); \
	                base[module] = part[1]; \
	                path[module] = (2 in part) ? part[2] : part[1]; \
	                unit_at[path[module]] = part[1]; \
	            } \
	            for (module in cells) { \
	                unit = base[module]; \
	                if (unit ~ /^(clock_gate|sync|march_c|sram_[0-9x]+)$$/) { \
	                    parent = path[module]; \
	                    do { sub(/[.][^.]+$$/, "", parent) } while (!(parent in unit_at) && index(parent, ".")); \
	                    unit = unit_at[parent]; \
	                } else { \
	                    count[unit]++; \
	                } \
	                unit_cells[unit] += cells[module]; \
	                unit_flops[unit] += flops[module]; \
	            } \
	            for (unit in unit_cells) print unit, count[unit], unit_cells[unit], unit_flops[unit] + 0; \
	        }' build/unit_counts/$$level/synth_stat.txt \
	    | sort -k3,3nr \
	    | awk -v level=$$level '{ \
	            if (NR == 1) printf "%-16s %-16s %9s %8s %8s\n", "level", "unit", "instances", "cells", "flops"; \
	            name = ($$1 == level) ? "(own logic)" : $$1; \
	            printf "%-16s %-16s %9d %8d %8d\n", level, name, $$2, $$3, $$4; \
	            cells += $$3; \
	            flops += $$4; \
	        } \
	        END { printf "%-16s %-16s %9s %8d %8d\n\n", level, "total", "", cells, flops }' \
	    || exit 1; \
	done

# hand-off folder build/handoff from the routed databases and outputs of one make signoff run, never committed
.PHONY: handoff handoff-bad
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit

handoff: handoff-bad
	OPENROAD="$(HANDOFF_OPENROAD)" KLAYOUT="$(KLAYOUT)" bash flow/handoff/handoff.sh

# the pin order comparison must fail on a pins file with two pins swapped, and the abstract check on a slice
# abstract without its M6 obstruction
handoff-bad:
	@mkdir -p build/handoff_bad
	@if LEVEL=$(TOP) PINS=tests/handoff/swapped.pins OUT=build/handoff_bad/pin_order.tsv $(HANDOFF_OPENROAD) \
		flow/handoff/pin_order.tcl > build/handoff_bad/pin_order.log 2>&1; then \
	    echo "pin_order.tcl passed a swapped pin order"; exit 1; \
	fi
	@while IFS= read -r line; do \
	    grep -qF -- "$$line" build/handoff_bad/pin_order.log \
	        || { echo "pin_order.tcl failed, but without: $$line"; exit 1; }; \
	done < tests/handoff/swapped.expected
	@grep -F -f tests/handoff/swapped.expected build/handoff_bad/pin_order.log
	@echo "pin_order.tcl failed on tests/handoff/swapped.pins as expected"
	@awk '$$0 == "    LAYER M6 ;" { skip = 1; next } skip { skip = 0; next } { print }' \
		build/$(SLICE)/$(SLICE).lef > build/handoff_bad/$(SLICE)_open_m6.lef
	@if LEVEL=$(SLICE) LEF=build/handoff_bad/$(SLICE)_open_m6.lef OUT=build/handoff_bad/lef/$(SLICE).lef \
		$(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > build/handoff_bad/abstract.log 2>&1; then \
	    echo "abstract.tcl passed a slice abstract without its M6 obstruction"; exit 1; \
	fi
	@grep -F "FAIL abstract: obstructions on M1 M2 M3 M4 M5, expected M1 to M6" build/handoff_bad/abstract.log \
		|| { echo "abstract.tcl failed, but not with the expected message"; exit 1; }
	@echo "abstract.tcl failed on a slice abstract without its M6 obstruction as expected"

# setup and hold at the pins of the block's timing models alone, by port group, and the clock insertion that
# they carry; one session a corner, summaries in build/model_ports/REPORT
.PHONY: model-ports

model-ports:
	@mkdir -p build/model_ports
	@for mode in func scan_shift; do for corner in SS TT FF; do \
	    LEVEL=$(TOP) CORNER=$$corner MODE=$$mode SDC=constraints/$(TOP).$$mode.sdc OUT=build/model_ports \
	        sta -no_init -no_splash -threads 4 -exit flow/model_ports.tcl > build/model_ports/$${corner}_$$mode.log 2>&1; \
	    grep -q "^model $(TOP) $$corner $$mode: report in" build/model_ports/$${corner}_$$mode.log \
	        || { tail -n 20 build/model_ports/$${corner}_$$mode.log; echo "model $(TOP) $$corner $$mode: no report"; exit 1; }; \
	done; done
	@cat $(foreach mode,func scan_shift,$(foreach corner,SS TT FF,build/model_ports/$(corner)_$(mode).rpt)) > build/model_ports/REPORT
	@echo "model-ports: build/model_ports/REPORT"

# a metal-only change, eco/NAME, on the released databases that make signoff left in build/: the patch
# applied to a copy in build/change/NAME, resynthesized, mapped onto the spares and routed; then the
# sign-off of each changed level with the change's own configuration
.PHONY: change change-signoff
CHANGE ?=
CHANGE_CHECKS ?= frozen,equiv,rtl,placement,routing,drc,lvs,timing,bench,goals

change:
	bash flow/change/change.sh $(CHANGE)

change-signoff:
	@cd build/change/$(CHANGE)/copy && for config in eco/$(CHANGE)/*.toml; do \
	    level=$$(basename $$config .toml); \
	    signoff run $$config --only $(CHANGE_CHECKS) -j 4 --out build/signoff_change/$$level \
	        | tee build/signoff_change_$$level.txt; \
	    grep -qE "^SIGNOFF (PASS|PARTIAL)" build/signoff_change_$$level.txt || exit 1; \
	done

# the spares' leakage and total power at TT, from the per-instance report of each level's sign-off run
.PHONY: spare-power
spare-power:
	@for level in $(SLICE) $(TOP); do \
	    file=build/signoff/$$level/power/instances.tsv; \
	    [ -s $$file ] || { echo "spare-power: no $$file"; exit 1; }; \
	    awk -F'\t' -v level=$$level ' \
	        NR == 1 { bad = ($$1 != "instance" || $$5 != "leakage_w" || $$6 != "total_w"); next } \
	        NF != 6 { bad = 1 } \
	        { leakage += $$5; total += $$6 } \
	        $$1 ~ /^spare_/ { count++; spare_leakage += $$5; spare_total += $$6 } \
	        END { \
	            if (bad || count == 0) { print "spare-power: " level ": no spare cells or an unread line"; exit 1 } \
	            printf "%-14s %4d spare cells: leakage %.3f of %.3f uW (%.2f%%), total %.3f uW of %.3f mW\n", \
	                level, count, spare_leakage * 1e6, leakage * 1e6, 100 * spare_leakage / leakage, \
	                spare_total * 1e6, total * 1e3 }' $$file || exit 1; \
	done
