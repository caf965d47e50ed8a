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
# One timing view a corner, each in a session of its own with the slice's
# view of that corner, and the clock pin latency beside it. The slow
# session also writes the LEF and the shift-mode SDC.
$(TOP_LAYOUT)/abstract_%.hash: $(TOP_LAYOUT)/7_eco.odb $(TOP_LAYOUT)/dcr_top.spef $(SLICE_LAYOUT)/dcr_slice_%.lib FORCE
	@$(call stamp,flow/common/platform.tcl flow/top/abstract.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(filter-out FORCE,$^),abstract $*)

$(TOP_LAYOUT)/dcr_top_%.lib $(TOP_LAYOUT)/dcr_top_%.latency: $(TOP_LAYOUT)/abstract_%.hash
	$(top_env) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) ABSTRACT_CORNER=$* SLICE_LIB=$(SLICE_LAYOUT)/dcr_slice_$*.lib \
		$(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) $(PNR) -exit -no_splash -threads $(THREADS) flow/top/abstract.tcl \
		> $(TOP_LAYOUT)/abstract_$*.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/abstract_$*.log; exit 1; }

$(TOP_LAYOUT)/dcr_top.lef $(TOP_LAYOUT)/dcr_top.shift.sdc: $(TOP_LAYOUT)/dcr_top_slow.lib

# The corners run one after another: each session holds the routed top.
$(TOP_LAYOUT)/dcr_top_typical.lib: | $(TOP_LAYOUT)/dcr_top_slow.lib
$(TOP_LAYOUT)/dcr_top_fast.lib: | $(TOP_LAYOUT)/dcr_top_typical.lib

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_LAYOUT)/abstract_$(corner).hash)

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
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top_$(corner).lib,dcr_top_$(corner).lib))\
	$(eval $(call handoff_view,$(TOP_LAYOUT)/dcr_top_$(corner).latency,dcr_top_$(corner).latency)))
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
# The top's LEF and timing views in a wrapper, timed with the top's
# budgets and compared with the top's sign-off slacks; each GDS against
# its LEF; the slice's SDC budgets against its sign-off port entries.
# Every line runs, and the target fails at the end if one failed.
.PHONY: handoff handoff-check
handoff-check: $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_WORK)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_LEF=$(HANDOFF)/dcr_top.lef CHECK_LIB=$(HANDOFF)/dcr_top_$$corner.lib \
		CHECK_LATENCY=$(HANDOFF)/dcr_top_$$corner.latency CHECK_SDC=scripts/handoff_wrapper.sdc \
		CHECK_WORK=$(HANDOFF_WORK) CHECK_SLACKS=$(HANDOFF_WORK)/slacks_$$corner.tsv PNR_THREADS=$(THREADS) \
		tools/pnr_script.sh scripts/handoff_check.tcl > $(HANDOFF_WORK)/check_$$corner.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/check_$$corner.log; status=1; }; \
	done; \
	python3 scripts/handoff_timing.py --signoff $(BUILD)/signoff/dcr_top/timing/func \
		--slacks $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/slacks_$(corner).tsv) \
		--report $(HANDOFF_WORK)/timing.txt || status=1; \
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF)/dcr_top.gds $(HANDOFF)/dcr_top.lef || status=1; \
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF)/dcr_slice.gds $(HANDOFF)/dcr_slice.lef || status=1; \
	python3 scripts/handoff_budgets.py signoff/dcr_slice.toml $(HANDOFF)/dcr_slice.lef \
		func=$(HANDOFF)/dcr_slice.func.sdc shift=$(HANDOFF)/dcr_slice.shift.sdc || status=1; \
	exit $$status

handoff: handoff-check
