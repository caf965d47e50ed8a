# The slice's Liberty views against its routed netlist. Each corner and
# mode has a session of the netlist and one of the view in a wrapper, with
# the same SDC, and the port groups' slacks are compared at the end. The
# netlist is timed on the parasitics of the slice's whole sign-off run;
# SLICE_VIEW_SPEFS names another run's folder.
# Included by flow/handoff.mk.

SLICE_VIEW_CORNERS ?= slow typical fast
SLICE_VIEW_MODES ?= func shift
SLICE_VIEW_LIBS ?= $(SLICE_LAYOUT)
SLICE_VIEW_WORK ?= $(SLICE_LAYOUT)/view_check
SLICE_VIEW_SPEFS ?= $(BUILD)/signoff/dcr_slice/parasitics

# A table left by an earlier run is removed first, so that a session that
# fails leaves the comparison without its table.
.PHONY: handoff-slice-views
handoff-slice-views: $(SLICE_FINAL) $(SLICE_LAYOUT)/dcr_slice.lef \
		$(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_LIBS)/dcr_slice_$(corner).lib)
	@mkdir -p $(SLICE_VIEW_WORK)
	status=0; \
	for mode in $(SLICE_VIEW_MODES); do \
		case $$mode in shift) sdc=$(SLICE_SHIFT_SDC) ;; *) sdc=$(SLICE_SDC) ;; esac; \
		for corner in $(SLICE_VIEW_CORNERS); do \
			spef=$(SLICE_VIEW_SPEFS)/$$(case $$corner in slow) echo SS ;; fast) echo FF ;; *) echo TT ;; esac).spef; \
			[ -s $$spef ] || { echo "$$spef is missing: the slice's sign-off run comes first"; status=1; continue; }; \
			for session in netlist view; do \
				stem=$${mode}_$${corner}_$$session; \
				rm -f $(SLICE_VIEW_WORK)/slacks_$$stem.tsv $(SLICE_VIEW_WORK)/paths_$$stem.rpt; \
				CHECK_SESSION=$$session CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
				CHECK_NETLIST=$(SLICE_FINAL) CHECK_SPEF=$$spef \
				CHECK_LIB=$(SLICE_VIEW_LIBS)/dcr_slice_$$corner.lib CHECK_LEF=$(SLICE_LAYOUT)/dcr_slice.lef \
				CHECK_WORK=$(SLICE_VIEW_WORK) CHECK_SLACKS=$(SLICE_VIEW_WORK)/slacks_$$stem.tsv \
				CHECK_PATHS=$(SLICE_VIEW_WORK)/paths_$$stem.rpt PNR_THREADS=$(THREADS) VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
				tools/pnr_script.sh scripts/slice_view_check.tcl > $(SLICE_VIEW_WORK)/$$stem.log 2>&1 \
				|| { tail -n 20 $(SLICE_VIEW_WORK)/$$stem.log; status=1; }; \
			done; \
		done; \
	done; \
	python3 scripts/slice_view_check.py --work $(SLICE_VIEW_WORK) --modes "$(SLICE_VIEW_MODES)" \
		--corners "$(SLICE_VIEW_CORNERS)" --report $(SLICE_VIEW_WORK)/report.txt || status=1; \
	exit $$status
