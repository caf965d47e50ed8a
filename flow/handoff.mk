# Hand-off views of the unit, which is handed over as the one hard macro
# dcr_top. Included by the root Makefile after flow/slice.mk and
# flow/top.mk, whose layouts and views it reads.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(TOP_LAYOUT)/handoff
HANDOFF_CORNERS := slow typical fast
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Top's final stage
# Netlist with and without supplies, the SDC as the layout read it, and
# the extracted parasitics of the routed top
$(TOP_LAYOUT)/final.hash: $(TOP_LAYOUT)/7_eco.odb FORCE
	@$(call stamp,$(TOP_LAYOUT)/7_eco.odb flow/top/final.tcl flow/top/load.tcl $(TOP_SDC),final)

$(TOP_LAYOUT)/dcr_top.spef $(TOP_LAYOUT)/dcr_top_pg.v $(TOP_LAYOUT)/dcr_top.sdc: $(TOP_FINAL)

$(TOP_FINAL): $(TOP_LAYOUT)/final.hash
	$(top_env) TOP_THREADS=$(THREADS) PNR_THREADS=$(THREADS) tools/pnr_script.sh flow/top/final.tcl > $(TOP_LAYOUT)/final.log 2>&1 \
		|| { tail -n 20 $(TOP_LAYOUT)/final.log; exit 1; }

# Top's abstract
# One timing view a mode and corner, each in a session of its own with the
# slice's view of that corner, timed on sign-off's parasitics. The slow
# functional session also writes the LEF, the slow shift session the
# shift-mode SDC.
SIGNOFF_TOP := $(BUILD)/signoff/dcr_top
HANDOFF_MODES := func shift
HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))
OPENROAD ?= openroad

$(SIGNOFF_TOP)/parasitics/%.spef:
	@echo "$@ is missing: make handoff reads the top's sign-off run, so make signoff-top comes first"; exit 1

$(SIGNOFF_TOP)/layout/final.odb:
	@echo "$@ is missing: make handoff reads the top's sign-off run, so make signoff-top comes first"; exit 1

# The layout tool's settings for the views' timing
VIEW_TIMING_HOOK := tools/hooks/view_timing.tcl

$(TOP_LAYOUT)/abstract_%.hash: $(TOP_LAYOUT)/7_eco.odb FORCE
	@$(call stamp,flow/common/platform.tcl flow/top/abstract.tcl flow/common/view_pin_loads.tcl $(VIEW_TIMING_HOOK) \
		$(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_LAYOUT)/7_eco.odb \
		$(SIGNOFF_TOP)/parasitics/$(call signoff_corner,$(call stem_corner,$*)).spef \
		$(SLICE_LAYOUT)/dcr_slice_$(call stem_corner,$*).lib,abstract $*)

$(TOP_LAYOUT)/dcr_top_%.lib: $(TOP_LAYOUT)/abstract_%.hash
	$(top_env) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) ABSTRACT_MODE=$(call stem_mode,$*) ABSTRACT_CORNER=$(call stem_corner,$*) \
		SLICE_LIB=$(SLICE_LAYOUT)/dcr_slice_$(call stem_corner,$*).lib \
		SIGNOFF_SPEF=$(SIGNOFF_TOP)/parasitics/$(call signoff_corner,$(call stem_corner,$*)).spef \
		$(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(PNR) -exit -no_splash -threads $(THREADS) flow/top/abstract.tcl \
		> $(TOP_LAYOUT)/abstract_$*.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/abstract_$*.log; exit 1; }

$(TOP_LAYOUT)/dcr_top.lef: $(TOP_LAYOUT)/dcr_top_func_slow.lib
$(TOP_LAYOUT)/dcr_top.shift.sdc: $(TOP_LAYOUT)/dcr_top_shift_slow.lib

# Port budgets at the clk pin, a mode and corner a pair of sessions in the
# sign-off timer, on sign-off's database and parasitics. The timer in the
# layout tool gives an input's reference register no common-path credit,
# where sign-off's does, so it cannot serve here.
$(TOP_LAYOUT)/budgets_%.hash: $(SIGNOFF_TOP)/layout/final.odb FORCE
	@$(call stamp,flow/common/platform.tcl flow/top/port_budgets.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(SIGNOFF_TOP)/layout/final.odb \
		$(SIGNOFF_TOP)/parasitics/$(call signoff_corner,$(call stem_corner,$*)).spef \
		$(SLICE_LAYOUT)/dcr_slice_$(call stem_corner,$*).lib,budgets $*)

budget_env = TOP_RESULTS=$(TOP_LAYOUT) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	BUDGET_MODE=$(call stem_mode,$(1)) BUDGET_CORNER=$(call stem_corner,$(1)) \
	SLICE_LIB=$(SLICE_LAYOUT)/dcr_slice_$(call stem_corner,$(1)).lib SIGNOFF_DB=$(SIGNOFF_TOP)/layout/final.odb \
	SIGNOFF_SPEF=$(SIGNOFF_TOP)/parasitics/$(call signoff_corner,$(call stem_corner,$(1))).spef

$(TOP_LAYOUT)/dcr_top_%.budgets: $(TOP_LAYOUT)/budgets_%.hash
	rm -f $@
	for pass in referenced pinned; do \
		$(call budget_env,$*) BUDGET_PASS=$$pass $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/top/port_budgets.tcl \
			> $(TOP_LAYOUT)/budgets_$*_$$pass.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/budgets_$*_$$pass.log; exit 1; }; \
	done
	@[ -s $@ ] || { echo "no $@ written"; exit 1; }

.SECONDARY: $(foreach stem,$(HANDOFF_STEMS),$(TOP_LAYOUT)/abstract_$(stem).hash $(TOP_LAYOUT)/budgets_$(stem).hash)

# Views
# $(call handoff_view,SOURCE,NAME)
define handoff_view
HANDOFF_VIEWS += $(HANDOFF)/$(2)
$(HANDOFF)/$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_view,$(TOP_GDS),dcr_top.gds))
$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top.lef,dcr_top.lef))
$(foreach stem,$(HANDOFF_STEMS),\
	$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top_$(stem).lib,dcr_top_$(stem).lib))\
	$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top_$(stem).budgets,dcr_top_$(stem).budgets)))
$(eval $(call handoff_view,$(TOP_FINAL),dcr_top.v))
$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top_pg.v,dcr_top_pg.v))
$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top.spef,dcr_top.spef))
$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top.sdc,dcr_top.func.sdc))
$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top.shift.sdc,dcr_top.shift.sdc))

$(eval $(call handoff_view,$(SLICE_GDS),dcr_slice.gds))
$(eval $(call handoff_view,$(SLICE_LAYOUT)/dcr_slice.lef,dcr_slice.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_view,$(SLICE_LAYOUT)/dcr_slice_$(corner).lib,dcr_slice_$(corner).lib)))
$(eval $(call handoff_view,$(SLICE_FINAL),dcr_slice.v))
$(eval $(call handoff_view,$(SLICE_LAYOUT)/dcr_slice_pg.v,dcr_slice_pg.v))
$(eval $(call handoff_view,$(SLICE_FINAL_SPEF),dcr_slice.spef))
$(eval $(call handoff_view,$(SLICE_SDC),dcr_slice.func.sdc))
$(eval $(call handoff_view,$(SLICE_SHIFT_SDC),dcr_slice.shift.sdc))

$(SLICE_LAYOUT)/dcr_slice_pg.v $(SLICE_FINAL_SPEF): $(SLICE_LAYOUT)/9_final.odb

# Port budgets against flat slack, as check-flat writes them
FLAT_BUDGETS := $(CHECKS)/flat_budgets_func.txt $(CHECKS)/flat_budgets_shift.txt

# Its inputs are brought up to date here, so the inner make takes them as
# they are and only runs the check.
$(FLAT_BUDGETS) &: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SLICE_FINAL) $(SLICE_FINAL_SPEF) scripts/flat_timing.tcl
	$(MAKE) $(foreach input,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SLICE_FINAL),-o $(input)) check-flat
	@for report in $(FLAT_BUDGETS); do [ -s $$report ] || { echo "check-flat wrote no $$report"; exit 1; }; done

$(foreach report,$(FLAT_BUDGETS),$(eval $(call handoff_view,$(report),$(notdir $(report)))))

# Power at TT by level and group, idle and under the workload, from the
# activity of check-power
$(HANDOFF)/power_tt.txt: $(TOP_FINAL) $(TOP_LAYOUT)/dcr_top.spef $(SLICE_FINAL) $(SLICE_FINAL_SPEF) \
		scripts/power_handoff.py scripts/power_handoff.tcl scripts/power_ratio.py scripts/power_report.tcl \
		signoff/dcr_slice.limits.toml
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 scripts/power_handoff.py --top-netlist $(TOP_FINAL) --top-spef $(TOP_LAYOUT)/dcr_top.spef \
		--slice-netlist $(SLICE_FINAL) --slice-spef $(SLICE_FINAL_SPEF) --limits signoff/dcr_slice.limits.toml \
		--work $(HANDOFF_WORK)/power --report $@ > $(HANDOFF_WORK)/power.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/power.log; exit 1; }

HANDOFF_VIEWS += $(HANDOFF)/power_tt.txt

# Manifest: name, size in bytes and SHA-256 of every view
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && for view in $(sort $(notdir $^)); do \
		printf '%s %s %s\n' "$$view" "$$(stat -c %s $$view)" "$$(sha256sum $$view | cut -d ' ' -f 1)"; \
	done > $(@F).new && mv $(@F).new $(@F)

# Read-back
# The top's LEF and timing views in a wrapper, timed with their port
# budgets and compared with the top's sign-off slacks in each mode; each
# GDS against its LEF; the slice's SDC budgets against its sign-off port
# entries; the slice's views against its routed netlist. Every line runs,
# and the target fails at the end if one failed.
.PHONY: handoff handoff-check
handoff-check: $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_WORK)
	status=0; \
	for stem in $(HANDOFF_STEMS); do \
		mode=$${stem%_*}; corner=$${stem#*_}; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LEF=$(HANDOFF)/dcr_top.lef CHECK_LIB=$(HANDOFF)/dcr_top_$$stem.lib \
		CHECK_BUDGETS=$(HANDOFF)/dcr_top_$$stem.budgets CHECK_SDC=scripts/handoff_wrapper.sdc \
		CHECK_WORK=$(HANDOFF_WORK) CHECK_SLACKS=$(HANDOFF_WORK)/slacks_$$stem.tsv PNR_THREADS=$(THREADS) \
		tools/pnr_script.sh scripts/handoff_check.tcl > $(HANDOFF_WORK)/check_$$stem.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/check_$$stem.log; status=1; }; \
	done; \
	for mode in $(HANDOFF_MODES); do \
		python3 scripts/handoff_timing.py --mode $$mode --signoff $(SIGNOFF_TOP)/timing/$$mode \
			--slacks $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/slacks_$${mode}_$(corner).tsv) \
			--report $(HANDOFF_WORK)/timing_$$mode.txt || status=1; \
	done; \
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF)/dcr_top.gds $(HANDOFF)/dcr_top.lef || status=1; \
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF)/dcr_slice.gds $(HANDOFF)/dcr_slice.lef || status=1; \
	python3 scripts/handoff_budgets.py signoff/dcr_slice.toml $(HANDOFF)/dcr_slice.lef \
		func=$(HANDOFF)/dcr_slice.func.sdc shift=$(HANDOFF)/dcr_slice.shift.sdc || status=1; \
	$(MAKE) --no-print-directory handoff-slice-views || status=1; \
	exit $$status

-include flow/slice_views.mk

handoff: handoff-check
