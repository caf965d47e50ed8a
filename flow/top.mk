# Top layout stages, from the synthesized netlist to GDS. Included by the
# root Makefile, which gives BUILD, TOP_NETLIST, TOP_SDC, THREADS, PNR and
# the stamp function. The slice comes in through its abstract: LEF, one
# timing view a corner and its GDS.

TOP_LAYOUT := $(BUILD)/top/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SLICE_LEF ?= $(BUILD)/slice/layout/dcr_slice.lef
SLICE_LIB_SLOW ?= $(BUILD)/slice/layout/dcr_slice_slow.lib
SLICE_LIB_FAST ?= $(BUILD)/slice/layout/dcr_slice_fast.lib
SLICE_GDS ?= $(BUILD)/slice/layout/dcr_slice.gds
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# Detailed routing alone takes more threads. TOP_CPUS, a CPU list such as
# 4-7, pins every run of the stages to those CPUs.
TOP_ROUTE_THREADS ?= 8
TOP_CPUS ?=

TOP_FLOW_FILES := flow/common/platform.tcl flow/top/load.tcl

top_env = TOP_RESULTS=$(TOP_LAYOUT) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(THREADS) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)

# $(call top_run,SCRIPT,LOG,THREADS)
top_run = mkdir -p $(TOP_LAYOUT); $(top_env) TOP_THREADS=$(3) $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) \
	$(PNR) -exit -no_splash -threads $(3) flow/top/$(1).tcl > $(TOP_LAYOUT)/$(2).log 2>&1 \
	|| { tail -n 30 $(TOP_LAYOUT)/$(2).log; exit 1; }

# One stage: its database is rebuilt when the stamp of its script, the
# shared files, its inputs and the slice's views changes.
# $(call top_stage,SCRIPT,OUTPUT,INPUTS,FILES,THREADS)
define top_stage
$(TOP_LAYOUT)/$(2).hash: $(3) FORCE
	@$$(call stamp,$(TOP_FLOW_FILES) flow/top/$(1).tcl $(TOP_SDC) $$(TOP_SLICE_VIEWS) $(4) $(3),$(1) $(5))

$(TOP_LAYOUT)/$(2).odb: $(TOP_LAYOUT)/$(2).hash
	$$(call top_run,$(1),$(2),$(5))
endef

$(eval $(call top_stage,floorplan,1_floorplan,$(TOP_NETLIST),flow/common/scan_swap.tcl,$(THREADS)))
$(eval $(call top_stage,pdn,2_pdn,$(TOP_LAYOUT)/1_floorplan.odb,,$(THREADS)))
$(eval $(call top_stage,place,3_place,$(TOP_LAYOUT)/2_pdn.odb,flow/common/scan_stitch.tcl,$(THREADS)))
$(eval $(call top_stage,cts,4_cts,$(TOP_LAYOUT)/3_place.odb,flow/common/scan_stitch.tcl flow/top/scan_order.tcl flow/top/clock_balance.tcl flow/top/port_buffers.tcl,$(THREADS)))
$(eval $(call top_stage,global_route,5_global_route,$(TOP_LAYOUT)/4_cts.odb,flow/top/clock_balance.tcl flow/top/port_buffers.tcl,$(THREADS)))
$(eval $(call top_stage,detail_route,6_detail_route,$(TOP_LAYOUT)/5_global_route.odb,flow/top/clock_balance.tcl,$(TOP_ROUTE_THREADS)))
$(eval $(call top_stage,eco,7_eco,$(TOP_LAYOUT)/6_detail_route.odb,flow/top/port_buffers.tcl,$(TOP_ROUTE_THREADS)))

# Each stage also writes its DEF.
$(TOP_LAYOUT)/%.def: $(TOP_LAYOUT)/%.odb ;

# GDS
# KLayout streams the routed DEF with the cells' layouts, and the slices'
# GDS is merged in under the dcr_slice cell.
TOP_GDS := $(TOP_LAYOUT)/dcr_top.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_LEF)
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_LAYOUT))

$(TOP_LAYOUT)/gds.hash: $(TOP_LAYOUT)/7_eco.def $(TOP_LAYOUT)/klayout.lyt FORCE
	@$(call stamp,$(TOP_LAYOUT)/7_eco.def $(TOP_LAYOUT)/klayout.lyt $(TOP_CELL_GDS) $(SLICE_GDS),gds)

# The SRAMs have no layout in the kit, so their cells stay empty in the
# slices' GDS and here.
$(TOP_GDS): $(TOP_LAYOUT)/gds.hash
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dcr_top \
		-rd in_def=$(TOP_LAYOUT)/7_eco.def -rd in_files="$(TOP_CELL_GDS) $(SLICE_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_LAYOUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/gds.log 2>&1 \
		|| { tail -n 30 $(TOP_LAYOUT)/gds.log; exit 1; }

# Pictures for the documents, from the DEF of each stage; the grid picture
# shows the supplies.
TOP_PICTURES := floorplan:2_pdn:1 placed:3_place:0 global_route:5_global_route:0 routed:7_eco:0
.PHONY: top-pictures
top-pictures:
	for entry in $(TOP_PICTURES); do \
		IFS=: read name stage power <<< "$$entry"; \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_LAYOUT)/$$stage.def PICTURE_POWER=$$power \
		PICTURE_FILE=doc/pictures/top_$$name.png SLICE_LEF=$(SLICE_LEF) \
		openroad -exit -no_splash -no_init flow/top/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 || exit 1; \
	done

.PHONY: top-layout top-route top-gds
top-route: $(TOP_LAYOUT)/7_eco.odb
top-gds: $(TOP_GDS)
top-layout: top-gds

# Floorplan check of the top, on the routed top by default; TOP_CHECK_DEF
# takes another stage's DEF, such as 3_place.def.
TOP_CHECK_DEF ?= $(TOP_LAYOUT)/7_eco.def
.PHONY: top-check
top-check: $(TOP_CHECK_DEF)
	TOP_DEF=$(TOP_CHECK_DEF) SLICE_LEF=$(SLICE_LEF) openroad -exit -no_splash -no_init scripts/check_top_floorplan.tcl

# Sign-off's feed points come from the grid stage's bump list.
# make top-sources writes signoff/dcr_top.sources.toml again, and
# make check-sources fails when the committed file differs from the one
# that the current grid stage gives.
$(TOP_LAYOUT)/dcr_top.sources.toml: $(TOP_LAYOUT)/2_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP_LAYOUT)/reports/power_sources.txt $@

.PHONY: top-sources check-sources
top-sources: $(TOP_LAYOUT)/dcr_top.sources.toml
	cp $< signoff/dcr_top.sources.toml

check-sources: $(TOP_LAYOUT)/dcr_top.sources.toml
	@cmp -s $< signoff/dcr_top.sources.toml || { echo "signoff/dcr_top.sources.toml differs from the bump list of the grid stage: run make top-sources"; exit 1; }
	@echo "signoff/dcr_top.sources.toml matches the bump list of the grid stage"
