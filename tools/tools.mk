# Tool commands of the build

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

# Versions, part of every stage's stamp
tool_versions = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# Synthesis of one level
# An SDC line that synthesis could not apply is only a warning there
# (SDC-002), so the recipe fails on it.
# $(call synthesize,LEVEL,OUT,SDC,FILES)
synthesize = rm -f $(2)/dcr_$(1).v; mkdir -p $(2); \
	SYNTH_THREADS=$(THREADS) $(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -n 20 $(2)/synth.log; exit 1; }; \
	if grep 'SDC-002' $(2)/synth.log; then rm -f $(2)/dcr_$(1).v; exit 1; fi

# Equivalence of a netlist with the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
# $(call equivalence,LEVEL,NETLIST,HINTS,WORK,FILES)
equivalence = rm -f $(4)/equivalent; mkdir -p $(4); \
	$(SYNTH) tools/equiv/prepare.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/prepare.log 2>&1 \
	|| { tail -n 20 $(4)/prepare.log; exit 1; }; \
	cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -n 3 run.log; \
	if [ $$status -eq 0 ]; then touch equivalent; else echo "equivalence check ended with exit $$status"; exit 1; fi

# Simulation of a file list
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)
