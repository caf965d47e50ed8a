# Andalusite-DCR build: synthesis, layout, equivalence and sign-off of the
# slice partition and the top level. `make views` rebuilds every result.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := views
.DELETE_ON_ERROR:

# build/ is normally a link into /var/cache, made by hand. Where it is
# missing (a fresh clone) it becomes a plain folder.
BUILD := build
$(shell if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; \
	elif [ ! -e $(BUILD) ]; then mkdir -p $(BUILD); fi)

# The layout flow's install, for the platform files and the GDS scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/slice/dcr_slice.sv $(sort $(wildcard rtl/top/*.sv))

SLICE_SDC := constraints/dcr_slice.func.sdc
SLICE_SHIFT_SDC := constraints/dcr_slice.shift.sdc
TOP_SDC := constraints/dcr_top.func.sdc
TOP_SYNTH_SDC := constraints/dcr_top.synth.sdc
TOP_SHIFT_SDC := constraints/dcr_top.shift.sdc

SYNTH_SCRIPTS := tools/synth.tcl tools/libraries.tcl tools/tools.mk
EQUIV_SCRIPTS := tools/equiv/prepare.tcl tools/libraries.tcl tools/tools.mk

# Results handed to the layout stages
SLICE_NETLIST := $(BUILD)/synth/slice/dcr_slice.v
TOP_NETLIST := $(BUILD)/synth/top/dcr_top.v
export SLICE_NETLIST TOP_NETLIST SLICE_SDC SLICE_SHIFT_SDC TOP_SDC TOP_SHIFT_SDC

# Content stamps
# A stage runs again when the hash of its input files and settings changes,
# not when a date does. The stamp file is rewritten only when the hash
# differs, so make sees a new date on it only then.
# $(call stamp,FILES,SETTINGS)
stamp = mkdir -p $(@D); \
	{ printf '%s\n' '$(2)' '$(tool_versions)'; sha256sum $(sort $(1)) /dev/null; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(BUILD)/slice/synth.hash: FORCE
	@$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPTS),slice $(SLICE_RTL) $(THREADS))

$(BUILD)/top/synth.hash: FORCE
	@$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPTS) $(wildcard $(SLICE_LIB)),top $(TOP_RTL) $(SLICE_LIB) $(THREADS))

$(SLICE_NETLIST): $(BUILD)/slice/synth.hash
	$(call synthesize,slice,$(@D),$(SLICE_SDC),$(SLICE_RTL))

$(TOP_NETLIST): $(BUILD)/top/synth.hash
	$(call synthesize,top,$(@D),$(TOP_SYNTH_SDC),$(TOP_RTL))

# Equivalence of the synthesized netlists with the RTL
.PHONY: equiv-slice equiv-top
equiv-slice: $(BUILD)/synth/slice/equiv/equivalent
equiv-top: $(BUILD)/synth/top/equiv/equivalent

# The netlist comes in through the stamp, by its content.
$(BUILD)/slice/equiv.hash: $(SLICE_NETLIST) FORCE
	@$(call stamp,$(SLICE_RTL) $(EQUIV_SCRIPTS) $(SLICE_NETLIST),slice)

$(BUILD)/top/equiv.hash: $(TOP_NETLIST) FORCE
	@$(call stamp,$(TOP_RTL) $(EQUIV_SCRIPTS) $(TOP_NETLIST),top)

$(BUILD)/synth/slice/equiv/equivalent: $(BUILD)/slice/equiv.hash
	$(call equivalence,slice,$(SLICE_NETLIST),$(BUILD)/synth/slice/hints,$(@D),$(SLICE_RTL))

$(BUILD)/synth/top/equiv/equivalent: $(BUILD)/top/equiv.hash
	$(call equivalence,top,$(TOP_NETLIST),$(BUILD)/synth/top/hints,$(@D),$(TOP_RTL))

# Layout
# flow/slice.mk and flow/top.mk hold the stages from floorplan to GDS and
# the views. Each gives a target slice-layout or top-layout, which starts
# from $(SLICE_NETLIST) or $(TOP_NETLIST).
-include flow/slice.mk
-include flow/top.mk

ifeq ($(wildcard flow/slice.mk),)
slice-layout:
	@echo "flow/slice.mk is missing, so the slice has no layout stages"; exit 1
endif
ifeq ($(wildcard flow/top.mk),)
top-layout:
	@echo "flow/top.mk is missing, so the top has no layout stages"; exit 1
endif

.PHONY: layout-slice layout-top views all
layout-slice: slice-layout
layout-top: top-layout
views: layout-slice layout-top
all: views

# Project checks
# What the sign-off command does not measure: size against the plan, the
# four-state reset check, scan shift through every chain, channels between
# stacked slices, flat timing with skew and port budgets, idle power ratio.
CHECKS := $(BUILD)/checks
SLICE_FINAL := $(BUILD)/slice/layout/dcr_slice.v
TOP_FINAL := $(BUILD)/top/layout/dcr_top.v
SLICE_FINAL_SPEF := $(BUILD)/slice/layout/dcr_slice.spef
TOP_PLACED_DB := $(BUILD)/top/layout/3_place.odb

# Flat timing reads the routed top and slices with their parasitics and
# propagated clocks.
FLAT_TOP_NETLIST ?= $(TOP_FINAL)
FLAT_TOP_SPEF ?= $(TOP_LAYOUT)/dcr_top.spef
FLAT_IDEAL_CLOCKS ?= 0

.PHONY: checks check-size check-slvt check-four-state check-scan check-channels check-flat check-power check-ir check-cases
checks: check-size check-slvt check-four-state check-scan check-channels check-flat check-power check-ir

# Every line runs, and the target fails at the end if one failed.
check-size: $(SLICE_NETLIST) $(TOP_NETLIST)
	status=0; \
	python3 scripts/check_size.py slice $(SLICE_NETLIST) || status=1; \
	python3 scripts/check_size.py top $(TOP_NETLIST) || status=1; \
	exit $$status

# The spine's cells and registers by unit, as the specification gives them
.PHONY: spine-units
spine-units: $(TOP_NETLIST)
	python3 scripts/spine_units.py $(TOP_NETLIST)

# SLVT share of the final netlists, after timing repair
check-slvt: $(SLICE_FINAL) $(TOP_FINAL)
	status=0; \
	python3 scripts/cell_mix.py $(SLICE_FINAL) --max-slvt-pct 28 --label slice_final || status=1; \
	python3 scripts/cell_mix.py $(TOP_FINAL) --max-slvt-pct 28 --label top_final || status=1; \
	exit $$status

check-four-state: $(SLICE_NETLIST) $(TOP_NETLIST)
	python3 scripts/four_state.py slice $(SLICE_NETLIST) --work $(CHECKS)/four_state/synth
	python3 scripts/four_state.py top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --work $(CHECKS)/four_state/synth

$(CHECKS)/slice_stitched.v: $(BUILD)/slice/layout/4_stitch.odb
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ PNR_THREADS=$(THREADS) tools/pnr_script.sh scripts/write_netlist.tcl > $@.log 2>&1

$(CHECKS)/top_placed.v $(CHECKS)/top_placed.spef &: $(TOP_PLACED_DB)
	mkdir -p $(CHECKS)
	ESTIMATE_DB=$< ESTIMATE_OUT=$(CHECKS)/top_placed PNR_THREADS=$(THREADS) tools/pnr_script.sh scripts/estimate_spef.tcl > $(CHECKS)/top_placed.log 2>&1

check-scan: $(CHECKS)/slice_stitched.v $(SLICE_FINAL) $(CHECKS)/top_placed.v
	python3 scripts/scan_shift.py slice $(CHECKS)/slice_stitched.v --work $(CHECKS)/scan_shift/stitched
	python3 scripts/scan_shift.py slice $(SLICE_FINAL) --work $(CHECKS)/scan_shift/final
	python3 scripts/scan_shift.py top $(CHECKS)/top_placed.v --slice $(SLICE_FINAL) --work $(CHECKS)/scan_shift/top

check-channels: $(TOP_PLACED_DB)
	TOP_DB=$< PNR_THREADS=$(THREADS) tools/pnr_script.sh scripts/check_channels.tcl

check-flat: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SLICE_FINAL)
	mkdir -p $(CHECKS)
	status=0; for mode in func shift; do \
		FLAT_MODE=$$mode FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		SLICE_NETLIST=$(SLICE_FINAL) SLICE_SPEF=$(SLICE_FINAL_SPEF) FLAT_REPORT=$(CHECKS)/flat_budgets_$$mode.txt \
		PNR_THREADS=$(THREADS) tools/pnr_script.sh scripts/flat_timing.tcl > $(CHECKS)/flat_$$mode.log 2>&1 || status=1; \
		grep -v '^\[\|^read \|generated-by' $(CHECKS)/flat_$$mode.log; \
	done; exit $$status

check-power: $(FLAT_TOP_NETLIST) $(SLICE_FINAL)
	python3 scripts/power_ratio.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--slice-netlist $(SLICE_FINAL) --slice-spef $(SLICE_FINAL_SPEF) --work $(CHECKS)/power --keep-dumps

# Drop through both levels: the top's grid with each slice's current spread
# over its power pins, plus the slice's own drop from its sign-off run, and
# the top's own nodes. The spine's activity is the workload window of
# check-power.
check-ir: $(TOP_FINAL)
	python3 scripts/ir_check.py --top-spef $(TOP_LAYOUT)/dcr_top.spef --power-vcd $(CHECKS)/power/workload.vcd --work $(CHECKS)/ir

# Most beats held in each slice's write-beat buffer, from the RTL top bench
# with a monitor bound into each port. Sign-off's bench may not reach inside
# the design, so this runs apart from it.
BEAT_BENCH := tb/model/dcr_model_pkg.sv tb/top/dcr_top_tb_pkg.sv tb/top/dcr_tb_axi_memory.sv tb/top/top_tb.sv \
	tb/top/dcr_top_beat_monitor.sv
BEAT_RUNS := workload backpressure,1 backpressure,2

.PHONY: bench-beats
bench-beats:
	mkdir -p $(CHECKS)/beats
	models=$$(python3 scripts/cell_models.py $(CHECKS)/cells) && \
		printf '%s\n' +incdir+tb/top $$models $(sort $(SLICE_RTL) $(TOP_RTL)) $(BEAT_BENCH) > $(CHECKS)/beats/files.f
	for run in $(BEAT_RUNS); do \
		test=$${run%%,*}; seed=$${run#*,}; [ "$$seed" = "$$run" ] && seed=1; \
		tools/sim_netlist.sh $(CHECKS)/beats/files.f top_tb +test=$$test +seed=$$seed > $(CHECKS)/beats/$$test.$$seed.log 2>&1 \
			|| { tail -n 20 $(CHECKS)/beats/$$test.$$seed.log; exit 1; }; \
		grep -q 'BENCH PASS' $(CHECKS)/beats/$$test.$$seed.log || { echo "$$test seed $$seed did not pass"; exit 1; }; \
		grep '^write-beat buffer' $(CHECKS)/beats/$$test.$$seed.log | sed "s/^/$$test seed $$seed: /"; \
	done

# Top bench runs that sign-off's twelve leave out, run in the simulator
SEED_BENCH := tb/model/dcr_model_pkg.sv tb/top/dcr_top_tb_pkg.sv tb/top/dcr_tb_axi_memory.sv tb/top/top_tb.sv
SEED_RUNS := reset_core,2 reset_cfg,2 backpressure,1 backpressure,2 reset_cfg_edges,2

.PHONY: bench-seeds
bench-seeds:
	mkdir -p $(CHECKS)/seeds
	models=$$(python3 scripts/cell_models.py $(CHECKS)/cells) && \
		printf '%s\n' +incdir+tb/top $$models $(sort $(SLICE_RTL) $(TOP_RTL)) $(SEED_BENCH) > $(CHECKS)/seeds/files.f
	for run in $(SEED_RUNS); do \
		test=$${run%%,*}; seed=$${run#*,}; \
		tools/sim_netlist.sh $(CHECKS)/seeds/files.f top_tb +test=$$test +seed=$$seed > $(CHECKS)/seeds/$$test.$$seed.log 2>&1 \
			|| { tail -n 20 $(CHECKS)/seeds/$$test.$$seed.log; exit 1; }; \
		grep -q 'BENCH PASS' $(CHECKS)/seeds/$$test.$$seed.log || { echo "$$test seed $$seed did not pass"; exit 1; }; \
		echo "$$test seed $$seed: pass"; \
	done

# Figures at the AXI4 ports from the RTL top bench, one line each: tile
# latency on an idle unit, pixels a cycle against the memory round trip on
# workload and raw tiles, and slice 0 alone on its write port with raw tiles.
# A run is test,surface,round trip in cycles.
RATE_BENCH := tb/model/dcr_model_pkg.sv tb/top/dcr_top_tb_pkg.sv tb/top/dcr_tb_axi_memory.sv tb/top/top_tb.sv
RATE_RUNS := latency,-,20 \
	$(foreach trip,40 60 80 100 110 112 116 118 120 124 128,rates,workload,$(trip)) \
	$(foreach trip,20 40 60 80 100,rates,raw,$(trip)) \
	alone,-,10 alone,-,20

.PHONY: bench-rates
bench-rates:
	mkdir -p $(CHECKS)/rates
	models=$$(python3 scripts/cell_models.py $(CHECKS)/cells) && \
		printf '%s\n' +incdir+tb/top $$models $(sort $(SLICE_RTL) $(TOP_RTL)) $(RATE_BENCH) > $(CHECKS)/rates/files.f
	for run in $(RATE_RUNS); do \
		IFS=, read -r test surface trip <<< "$$run"; \
		log=$(CHECKS)/rates/$$test.$$surface.$$trip.log; \
		tools/sim_netlist.sh $(CHECKS)/rates/files.f top_tb +test=$$test +surface=$$surface +round_trip=$$trip > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q 'BENCH PASS' $$log || { echo "$$run did not pass"; exit 1; }; \
		grep '^FIGURE' $$log | sed 's/^FIGURE //'; \
	done

# Register block port across the release of cfg_rst_n, whose two
# synchronizers can release one cycle apart. The same proof on the block as
# it was before the fix must fail.
.PHONY: formal-regs
formal-regs:
	mkdir -p $(BUILD)/formal/regs_reset
	cd formal/regs_reset && sby -f -j 4 --prefix $(abspath $(BUILD))/formal/regs_reset/regs_reset regs_reset.sby

# Top mutant 17 against the design at the dealer's outputs. The slice 103
# proof takes about 40 minutes and runs by hand (formal/mutant_slice_103).
.PHONY: formal-mutants
formal-mutants:
	mkdir -p $(BUILD)/formal/mutant_top_17
	cd formal/mutant_top_17 && sby -f --prefix $(abspath $(BUILD))/formal/mutant_top_17/mutant_top_17 mutant_top_17.sby

# Each check must fail on its bad input
check-cases: $(TOP_FINAL) $(SLICE_FINAL)
	! python3 scripts/cell_mix.py tests/cases/slvt_heavy.v --max-slvt-pct 28 --label bad_case
	! python3 scripts/four_state.py slice tests/cases/four_state_unreset.v --work $(CHECKS)/cases
	! python3 scripts/check_size.py slice tests/cases/size_over.v
	! python3 scripts/scan_shift.py slice tests/cases/scan_gate_unjoined.v --work $(CHECKS)/cases
	! TOP_DEF=tests/cases/channels_wide.def SLICE_LEF=tests/cases/channels_slice.lef tools/pnr_script.sh scripts/check_channels.tcl
	! TOP_DEF=tests/cases/top_floorplan_band.def SLICE_LEF=tests/cases/top_floorplan_slice.lef openroad -exit -no_splash -no_init scripts/check_top_floorplan.tcl
	! python3 scripts/power_ratio.py --reports tests/cases/power_idle_clocks_on.json tests/cases/power_workload.json
	! python3 scripts/ir_check.py --voltages tests/cases/ir_slice_over --slice-ir tests/cases/ir_slice_over/slice
	! python3 scripts/ir_check.py --voltages tests/cases/ir_top_over --slice-ir tests/cases/ir_top_over/slice
	! python3 scripts/handoff_timing.py --signoff tests/cases/handoff_timing_off --slacks slow=tests/cases/handoff_timing_off.tsv --report $(CHECKS)/cases/handoff_timing.txt
	mkdir -p $(CHECKS)/cases && $(KLAYOUT_PYTHON) tests/cases/handoff_outline.py $(CHECKS)/cases/handoff_outline.gds && ! $(KLAYOUT_PYTHON) scripts/handoff_gds.py $(CHECKS)/cases/handoff_outline.gds tests/cases/handoff_outline.lef
	! python3 scripts/handoff_budgets.py signoff/dcr_slice.toml tests/cases/handoff_budget_off.lef func=tests/cases/handoff_budget_off.sdc
	! python3 scripts/power_ratio.py --idle-dump-log tests/cases/power_idle_slice_clock.log
	{ ! python3 scripts/spine_units.py tests/cases/spine_units_unknown.v; } 2>&1 | grep '^error: registers that match no unit'
	python3 tests/cases/slice_view_doctored/doctor.py $(SLICE_LAYOUT)/dcr_slice_slow.lib $(CHECKS)/cases/slice_view_doctored/dcr_slice_slow.lib && { ! $(MAKE) --no-print-directory handoff-slice-views SLICE_VIEW_LIBS=$(CHECKS)/cases/slice_view_doctored SLICE_VIEW_WORK=$(CHECKS)/cases/slice_view_doctored/check SLICE_VIEW_CORNERS=slow SLICE_VIEW_MODES=func SLICE_VIEW_SPEFS=$(SLICE_PARASITICS)/parasitics; } | grep '^outside the bar: func slow st_\* setup'
	{ ! FLAT_MODE=func FLAT_TOP_SDC=tests/cases/flat_port_margin.sdc TOP_NETLIST=$(TOP_FINAL) TOP_SPEF=$(TOP_LAYOUT)/dcr_top.spef \
		SLICE_NETLIST=$(SLICE_FINAL) SLICE_SPEF=$(SLICE_FINAL_SPEF) FLAT_REPORT=/dev/null PNR_THREADS=$(THREADS) \
		tools/pnr_script.sh scripts/flat_timing.tcl; } | grep '^error setup slack of top ports'

# Hand-off views
-include flow/handoff.mk

# Equivalence of the slice's final netlist, scan held off, with its RTL
.PHONY: equiv-slice-final
equiv-slice-final: $(SLICE_LAYOUT)/9_final.odb
	$(call equivalence,slice,$(SLICE_LAYOUT)/dcr_slice.v,$(BUILD)/synth/slice/hints,$(SLICE_LAYOUT)/equiv,$(SLICE_RTL))

# Sign-off
# The slice runs first, because the top's check of its levels reads the
# slice's verdict.
.PHONY: early-slice early-top bench signoff-slice signoff-top signoff ci
early-slice: synth-slice
	signoff run signoff/dcr_slice.toml --early $(SLICE_NETLIST)

early-top: synth-top
	signoff run signoff/dcr_top.toml --early $(TOP_NETLIST)

bench:
	signoff run signoff/dcr_slice.toml --only design,bench
	signoff run signoff/dcr_top.toml --only design,bench

signoff-slice: layout-slice
	signoff run signoff/dcr_slice.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-slice layout-top
	signoff run signoff/dcr_top.toml $(SIGNOFF_FLAGS)

# Both levels and the own checks, past any failure, with a count at the end
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh

# Continuous integration
# scripts/ci.sh runs every step below, keeps going past a failure and ends
# with a count of steps passed and failed.
ci:
	scripts/ci.sh

.PHONY: ci-slice-function ci-top-function ci-slice-gate ci-top-gate ci-slice-early ci-top-early ci-slice-floorplan ci-top-floorplan
CI_FUNCTION := lock,design,bench,mutants

ci-slice-function:
	signoff run signoff/dcr_slice.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_slice_function

ci-top-function:
	signoff run signoff/dcr_top.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_top_function

# The gate fails on negative slack, an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro, an unconnected supply, an
# unrouted net or a router violation that signoff/pending does not list.
ci-slice-gate: $(SLICE_LAYOUT)/9_final.odb
	$(slice_env) tools/pnr_script.sh flow/slice/check.tcl > $(SLICE_LAYOUT)/check.log 2>&1 || { tail -n 20 $(SLICE_LAYOUT)/check.log; exit 1; }
	python3 scripts/flow_gate.py dcr_slice $(SLICE_LAYOUT)/check.log

ci-top-gate: $(TOP_LAYOUT)/7_eco.odb
	$(top_env) tools/pnr_script.sh flow/top/check.tcl > $(TOP_LAYOUT)/check.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/check.log; exit 1; }
	python3 scripts/flow_gate.py dcr_top $(TOP_LAYOUT)/check.log

ci-slice-early: $(SLICE_LAYOUT)/5_resize.def
	signoff run signoff/dcr_slice.toml --early $(SLICE_LAYOUT)/5_resize.def

ci-top-early: $(TOP_LAYOUT)/3_place.def
	signoff run signoff/dcr_top.toml --early $(TOP_LAYOUT)/3_place.def

ci-slice-floorplan: slice-check

ci-top-floorplan: top-check
