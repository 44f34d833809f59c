# ==============================================================================
# tools.mk: tool commands and options of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------------------

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# Layout commands that OpenROAD lacks, called by the flow's hook procedure
PNR_HOOKS := tools/pnr_hooks.tcl

SYNTH_THREADS   ?= 8
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S  ?= 3600

# Inputs that decide a stage besides its own files
TOOL_FILES := tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_FILES := tools/synth.tcl $(TOOL_FILES)

# $(call synthesize,PASS,OUT_DIR,SDC,LOG) with PASS flat or units
synthesize = KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(RTL_FILES) > $(4) 2>&1 \
	|| { tail -n 20 $(4); echo "synthesis: $(1) pass failed, log in $(4)"; exit 1; }

# A synthesis that follows the operator choices of an earlier run, for ECOs.
ECO_SYNTH_FILES := tools/synth_eco.tcl tools/synth.tcl $(TOOL_FILES)

# $(call synthesize_like,CHOICES_IN,CHOICES_OUT,PASS,OUT_DIR,SDC,LOG,RTL_FILES) with CHOICES_IN empty for a first run
synthesize_like = KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth_eco.tcl "$(1)" $(2) $(3) $(4) $(5) $(7) > $(6) 2>&1 \
	|| { tail -n 20 $(6); echo "synthesis: $(3) pass failed, log in $(6)"; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE_FILES := tools/eqcheck/prepare.tcl tools/eqcheck/job.yaml.in tools/eqcheck/def_to_verilog.tcl $(TOOL_FILES)

# $(call eq_reference,OUT,EXTRA_OPTIONS,LOG[,RTL_FILES])
eq_reference = mkdir -p $(dir $(1)) && $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) \
	--findings $(1).findings $(2) -o $(1) $(or $(4),$(RTL_FILES)) > $(3) 2>&1 \
	|| { tail -n 20 $(3); echo "equivalence: reference failed, log in $(3)"; exit 1; }

# $(call layout_netlist,DEF,NETLIST,LOG)
layout_netlist = mkdir -p $(dir $(2)) && KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) LAYOUT_DEF=$(1) LAYOUT_NETLIST=$(2) \
	$(PNR) -no_init -exit tools/eqcheck/def_to_verilog.tcl > $(3) 2>&1 \
	|| { tail -n 20 $(3); echo "equivalence: no netlist from $(1), log in $(3)"; exit 1; }

# $(call eq_run,KIND,WORK_DIR,NETLIST,REFERENCE,STAGES) with KIND synth or scan; only exit 0 passes.
eq_run = work=$$(EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
	tclsh tools/eqcheck/prepare.tcl $(1) $(2) $(3) $(4) $(5) $(SYNTH_LIBERTY)) || exit 1; \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h -o 'Verdict: .*' run.log | cut -c1-160; \
	if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$status, log in $$work/run.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG) runs in four states; exit 1 on $$error or a failed assertion
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
