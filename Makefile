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

include tools/tools.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/slice/dcr_slice.sv $(sort $(wildcard rtl/top/*.sv))

SLICE_SDC := constraints/dcr_slice.func.sdc
SLICE_SHIFT_SDC := constraints/dcr_slice.shift.sdc
TOP_SDC := constraints/dcr_top.func.sdc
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
	@$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) $(wildcard $(SLICE_LIB)),top $(TOP_RTL) $(SLICE_LIB) $(THREADS))

$(SLICE_NETLIST): $(BUILD)/slice/synth.hash
	$(call synthesize,slice,$(@D),$(SLICE_SDC),$(SLICE_RTL))

$(TOP_NETLIST): $(BUILD)/top/synth.hash
	$(call synthesize,top,$(@D),$(TOP_SDC),$(TOP_RTL))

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
	signoff run signoff/dcr_slice.toml

signoff-top: signoff-slice layout-top
	signoff run signoff/dcr_top.toml

signoff: signoff-top

ci: early-slice early-top equiv-slice equiv-top
	signoff run signoff/dcr_slice.toml --only lock,design,bench
	signoff run signoff/dcr_top.toml --only lock,design,bench
