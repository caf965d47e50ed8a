# Slice layout stages, from the synthesized netlist to GDS and the views
# that the top reads. Included by the root Makefile, which gives BUILD,
# SLICE_NETLIST, SLICE_SDC, THREADS, PNR and the stamp function.

SLICE_LAYOUT := $(BUILD)/slice/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Detailed routing alone takes more threads. SLICE_CPUS, a CPU list such as
# 0-3, pins every run of the stages to those CPUs.
SLICE_ROUTE_THREADS ?= 8
SLICE_CPUS ?=

SLICE_FLOW_FILES := flow/common/platform.tcl flow/slice/load.tcl
# The top is drawn around this outline, derived from the first routed
# netlist (doc/floorplan.rst); an empty value derives it again.
SLICE_OUTLINE ?= 155.682 204.12

SLICE_SETTINGS = $(SLICE_OUTLINE) $(SLICE_CORNERS) $(CTS_ARGS)

slice_env = SLICE_RESULTS=$(SLICE_LAYOUT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
	$(if $(SLICE_OUTLINE),SLICE_OUTLINE="$(SLICE_OUTLINE)") \
	$(if $(SLICE_CORNERS),SLICE_CORNERS="$(SLICE_CORNERS)") \
	$(if $(CTS_ARGS),CTS_ARGS="$(CTS_ARGS)")

# $(call slice_run,SCRIPT,LOG,THREADS[,ENVIRONMENT])
slice_run = $(slice_env) $(4) $(if $(SLICE_CPUS),taskset -c $(SLICE_CPUS)) \
	$(PNR) -exit -no_splash -threads $(3) flow/slice/$(1).tcl > $(SLICE_LAYOUT)/$(2).log 2>&1 \
	|| { tail -n 30 $(SLICE_LAYOUT)/$(2).log; exit 1; }

# One stage: its database is rebuilt when the stamp of its script, the
# shared files, its inputs and the settings changes.
# $(call slice_stage,SCRIPT,OUTPUT,INPUTS,FILES,THREADS)
define slice_stage
$(SLICE_LAYOUT)/$(2).hash: $(3) FORCE
	@$$(call stamp,$(SLICE_FLOW_FILES) flow/slice/$(1).tcl $(SLICE_SDC) $(4) $(3),$(1) $(5) $$(SLICE_SETTINGS))

$(SLICE_LAYOUT)/$(2).odb: $(SLICE_LAYOUT)/$(2).hash
	$$(call slice_run,$(1),$(2),$(5))
endef

$(eval $(call slice_stage,floorplan,1_floorplan,$(SLICE_NETLIST),,$(THREADS)))
$(eval $(call slice_stage,scan,2_scan,$(SLICE_LAYOUT)/1_floorplan.odb,flow/common/scan_swap.tcl,$(THREADS)))
$(eval $(call slice_stage,place,3_place,$(SLICE_LAYOUT)/2_scan.odb,,$(THREADS)))
$(eval $(call slice_stage,stitch,4_stitch,$(SLICE_LAYOUT)/3_place.odb,flow/common/scan_stitch.tcl,$(THREADS)))
$(eval $(call slice_stage,resize,5_resize,$(SLICE_LAYOUT)/4_stitch.odb,,$(THREADS)))
$(eval $(call slice_stage,cts,6_cts,$(SLICE_LAYOUT)/5_resize.odb,,$(THREADS)))
$(eval $(call slice_stage,global_route,7_global_route,$(SLICE_LAYOUT)/6_cts.odb,,$(THREADS)))
$(eval $(call slice_stage,detail_route,8_detail_route,$(SLICE_LAYOUT)/7_global_route.odb,,$(SLICE_ROUTE_THREADS)))
$(eval $(call slice_stage,eco,8_eco,$(SLICE_LAYOUT)/8_detail_route.odb,,$(SLICE_ROUTE_THREADS)))
$(eval $(call slice_stage,final,9_final,$(SLICE_LAYOUT)/8_eco.odb,,$(THREADS)))

# The final stage also writes the DEF, netlist and parasitics.
$(SLICE_LAYOUT)/dcr_slice.def $(SLICE_LAYOUT)/dcr_slice.v: $(SLICE_LAYOUT)/9_final.odb

# GDS
# KLayout streams the DEF with the cells' layouts. The fakeram macros have
# no layout in the platform, so they stay empty cells of their LEF size.
SLICE_GDS := $(SLICE_LAYOUT)/dcr_slice.gds
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(SLICE_LEFS) --reference-dir $(abspath $(SLICE_LAYOUT))

$(SLICE_LAYOUT)/gds.hash: $(SLICE_LAYOUT)/dcr_slice.def $(SLICE_LAYOUT)/klayout.lyt FORCE
	@$(call stamp,$(SLICE_LAYOUT)/dcr_slice.def $(SLICE_LAYOUT)/klayout.lyt $(SLICE_CELL_GDS),gds)

$(SLICE_GDS): $(SLICE_LAYOUT)/gds.hash
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dcr_slice \
		-rd in_def=$(SLICE_LAYOUT)/dcr_slice.def -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_LAYOUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 30 $(SLICE_LAYOUT)/gds.log; exit 1; }

# Sign-off's parasitics of the routed slice
# The views are timed on the parasitics that sign-off extracts, so that the
# top's sign-off, which reads the views, sees the slice as sign-off does. A
# run of sign-off's slack step alone, in a folder of its own, writes them
# for each corner; it needs the DEF and GDS, not the views.
SLICE_PARASITICS := $(BUILD)/signoff/slice_parasitics
SLICE_SIGNOFF_SPEFS := $(foreach process,SS TT FF,$(SLICE_PARASITICS)/parasitics/$(process).spef)
slice_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

$(SLICE_LAYOUT)/parasitics.hash: $(SLICE_LAYOUT)/dcr_slice.def $(SLICE_GDS) FORCE
	@$(call stamp,$(SLICE_LAYOUT)/dcr_slice.def $(SLICE_GDS) $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SHIFT_SDC) \
		signoff/dcr_slice.toml signoff/dcr_slice.limits.toml designs/dcr_slice.json,parasitics)

$(SLICE_SIGNOFF_SPEFS) &: $(SLICE_LAYOUT)/parasitics.hash
	rm -rf $(SLICE_PARASITICS)
	signoff run signoff/dcr_slice.toml --only slack --out $(SLICE_PARASITICS) > $(SLICE_LAYOUT)/parasitics.log 2>&1 \
		|| { tail -n 30 $(SLICE_LAYOUT)/parasitics.log; exit 1; }
	@for spef in $(SLICE_SIGNOFF_SPEFS); do [ -s $$spef ] || { echo "sign-off wrote no $$spef"; exit 1; }; done

# Views for the top
# LEF, and one timing view a corner, each corner in a session of its own,
# on sign-off's parasitics of that corner.
SLICE_VIEWS := $(SLICE_LAYOUT)/dcr_slice_slow.lib $(SLICE_LAYOUT)/dcr_slice_typical.lib $(SLICE_LAYOUT)/dcr_slice_fast.lib $(SLICE_LAYOUT)/dcr_slice.lef

$(SLICE_LAYOUT)/abstract_%.hash: $(SLICE_LAYOUT)/9_final.odb $(SLICE_SIGNOFF_SPEFS) FORCE
	@$(call stamp,$(SLICE_FLOW_FILES) flow/slice/abstract.tcl flow/common/view_pin_loads.tcl $(SLICE_SDC) $< $(SLICE_PARASITICS)/parasitics/$(call slice_process,$*).spef,abstract $*)

$(SLICE_LAYOUT)/dcr_slice_%.lib: $(SLICE_LAYOUT)/abstract_%.hash
	$(call slice_run,abstract,abstract_$*,$(THREADS),ABSTRACT_CORNER=$* SIGNOFF_SPEF=$(SLICE_PARASITICS)/parasitics/$(call slice_process,$*).spef)

$(SLICE_LAYOUT)/dcr_slice.lef: $(SLICE_LAYOUT)/dcr_slice_slow.lib

.SECONDARY: $(SLICE_LAYOUT)/abstract_slow.hash $(SLICE_LAYOUT)/abstract_typical.hash $(SLICE_LAYOUT)/abstract_fast.hash \
	$(SLICE_LAYOUT)/parasitics.hash

# Floorplan check of the routed slice
.PHONY: slice-check
slice-check: $(SLICE_LAYOUT)/dcr_slice.def
	SLICE_DEF=$(SLICE_LAYOUT)/dcr_slice.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# Pictures for the documents: name, stage DEF, and whether the supply grid
# is drawn
SLICE_PICTURES := floorplan,1_floorplan,1 placed,5_resize,0 routed,dcr_slice,0
.PHONY: slice-pictures
slice-pictures: $(SLICE_LAYOUT)/dcr_slice.def
	for entry in $(SLICE_PICTURES); do \
		IFS=, read name stage grid <<< "$$entry"; \
		QT_QPA_PLATFORM=offscreen PICTURE_GRID=$$grid PICTURE_DEF=$(SLICE_LAYOUT)/$$stage.def \
		PICTURE_PNG=doc/pictures/slice_$$name.png \
		openroad -exit -no_splash -no_init flow/slice/picture.tcl > $(SLICE_LAYOUT)/picture.log 2>&1 || exit 1; \
	done

.PHONY: slice-layout slice-gds slice-views
slice-gds: $(SLICE_GDS)
slice-views: $(SLICE_VIEWS)
slice-layout: slice-gds slice-views
