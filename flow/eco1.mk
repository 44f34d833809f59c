# ============================================================================
# eco1.mk: release 1.1 ECO on the routed release 1.0 layout
# ============================================================================

# The ECO reads the release database as the stages of flow.mk build it and
# writes only under ECO1_PNR, so the release layout stays as it is. The
# antenna, fill and GDS stages are the release ones, run on this folder.
ECO1_START  := build/pnr
ECO1_LOGS   := $(ECO1_PNR)/logs
ECO1_STAMPS := $(ECO1_PNR)/stamps

ECO1_ENV := FLOW_NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_KIT=$(FLOW_KIT) \
            FLOW_OUT=$(ECO1_PNR) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS)

release_spefs = $(wildcard $(ECO1_START)/fold_resolver_*.spef)

eco1_cone_inputs    = $(flow_common) flow/eco1_cone.tcl $(ECO1_NETLIST) \
                      $(SYNTH_DIR)/registers.tsv $(ECO1_SYNTH)/registers.tsv $(kit_files)
eco1_patch_inputs   = $(flow_common) flow/eco1_patch.tcl $(ECO1_PNR)/eco1_cone.tcl \
                      $(ECO1_START)/final.odb $(ECO1_START)/scan_chains.txt $(release_spefs) $(sdc_files)
eco1_antenna_inputs = $(flow_common) flow/antenna_check.tcl $(ECO1_PNR)/route.def
eco1_eco_inputs     = $(flow_common) flow/antenna_eco.tcl $(ECO1_PNR)/route.odb $(ECO1_PNR)/antenna_nets.txt
eco1_finish_inputs  = $(flow_common) flow/finish.tcl $(ECO1_PNR)/eco.odb

# $(call eco1_stage,SCRIPT,TARGET,EXTRA_ENV,LOG)
define eco1_stage
	@mkdir -p $(ECO1_LOGS)
	@rm -f $(2)
	@echo "eco1: $(4)"
	@$(ECO1_ENV) $(3) $(PNR) -no_init -exit flow/$(1).tcl > $(ECO1_LOGS)/$(4).log 2>&1 \
	  || { tail -n 30 $(ECO1_LOGS)/$(4).log; echo "eco1: $(4) failed, log in $(ECO1_LOGS)/$(4).log"; exit 1; }
endef

.SECONDARY: $(foreach stage,cone patch antenna eco finish,$(ECO1_STAMPS)/$(stage).sum) \
            $(ECO1_PNR)/eco1_cone.tcl $(ECO1_PNR)/route.odb $(ECO1_PNR)/antenna_nets.txt \
            $(ECO1_PNR)/eco.odb $(ECO1_PNR)/final.odb

$(ECO1_STAMPS)/cone.sum: $(ECO1_NETLIST) flow-force
	$(call content_stamp,$(eco1_cone_inputs))
$(ECO1_STAMPS)/patch.sum: $(ECO1_PNR)/eco1_cone.tcl $(ECO1_START)/final.odb flow-force
	$(call content_stamp,$(eco1_patch_inputs))
$(ECO1_STAMPS)/antenna.sum: $(ECO1_PNR)/route.odb flow-force
	$(call content_stamp,$(eco1_antenna_inputs))
$(ECO1_STAMPS)/eco.sum: $(ECO1_PNR)/antenna_nets.txt flow-force
	$(call content_stamp,$(eco1_eco_inputs))
$(ECO1_STAMPS)/finish.sum: $(ECO1_PNR)/eco.odb flow-force
	$(call content_stamp,$(eco1_finish_inputs))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(ECO1_PNR)/eco1_cone.tcl: $(ECO1_STAMPS)/cone.sum
	$(call eco1_stage,eco1_cone,$@,,cone)

# Patch, placement, scan, clock, repair and route in one session, because
# the incremental global route lives only in memory. eco1_patch.odb is the
# placed checkpoint and route.odb the routed one.
$(ECO1_PNR)/route.odb: $(ECO1_STAMPS)/patch.sum
	$(call eco1_stage,eco1_patch,$@,,patch)

$(ECO1_PNR)/antenna_nets.txt: $(ECO1_STAMPS)/antenna.sum
	$(call eco1_stage,antenna_check,$@,,antenna_check)

$(ECO1_PNR)/eco.odb: $(ECO1_STAMPS)/eco.sum
	$(call eco1_stage,antenna_eco,$@,,antenna_eco)
	$(call eco1_stage,antenna_check,$(ECO1_PNR)/eco_antenna_nets.txt,FLOW_ANTENNA_DEF=$(ECO1_PNR)/eco.def FLOW_ANTENNA_NETS=$(ECO1_PNR)/eco_antenna_nets.txt,eco_antenna_check)
	@if [ -s $(ECO1_PNR)/eco_antenna_nets.txt ]; then \
	  rm -f $@; echo "eco1: antenna nets left, list in $(ECO1_PNR)/eco_antenna_nets.txt"; exit 1; \
	fi
	@touch $@

$(ECO1_PNR)/final.odb: $(ECO1_STAMPS)/finish.sum
	$(call eco1_stage,finish,$@,,finish)

.PHONY: eco1-pnr
eco1-pnr: $(ECO1_PNR)/final.odb
