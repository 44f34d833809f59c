# ============================================================================
# eco2_layout.mk: STOP_ON_ERROR wired onto release 1.4's layout
# ============================================================================

# The fix reads release 1.4's routed database as spare.mk builds it and
# writes only under ECO2_PNR. The finish stage is the release one, run on
# this folder without fill, since the base layers keep theirs.
ECO2_START  := $(SPARE_PNR)
ECO2_LOGS   := $(ECO2_PNR)/logs
ECO2_STAMPS := $(ECO2_PNR)/stamps

ECO2_ENV := FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(ECO2_PNR) \
            FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) FLOW_GRADE=$(SPARE_SETTINGS) \
            ECO_START=$(ECO2_START)/final.odb

eco2_common          = flow/settings.tcl $(SPARE_SETTINGS) $(PNR_HOOKS) $(kit_files)
eco2_connect_inputs  = $(eco2_common) flow/eco2_connect.tcl flow/eco2_map.tcl $(ECO2_START)/final.odb
eco2_prune_inputs    = flow/eco2_wiring.py $(addprefix $(ECO2_PNR)/,eco2_connect.def eco2_pins.txt)
eco2_route_inputs    = $(eco2_common) flow/eco2_route.tcl $(addprefix $(ECO2_PNR)/,eco2_pruned.def eco2_nets.txt)
eco2_splice_inputs   = flow/eco2_wiring.py $(addprefix $(ECO2_PNR)/,eco2_pruned.def eco2_branches.def eco2_nets.txt)
eco2_assemble_inputs = $(eco2_common) flow/eco2_assemble.tcl flow/antenna_check.tcl $(ECO2_PNR)/eco2_route.def
eco2_finish_inputs   = $(eco2_common) flow/finish.tcl $(LP_SDC) $(ECO2_PNR)/eco.odb

# $(call eco2_stage,SCRIPT,EXTRA_ENV,LOG)
define eco2_stage
	@mkdir -p $(ECO2_LOGS)
	@echo "eco2: $(3)"
	@$(ECO2_ENV) $(2) $(PNR) -no_init -exit flow/$(1).tcl > $(ECO2_LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(ECO2_LOGS)/$(3).log; echo "eco2: $(3) failed, log in $(ECO2_LOGS)/$(3).log"; exit 1; }
endef

ECO2_STAGES := connect prune route splice assemble finish

.SECONDARY: $(foreach stage,$(ECO2_STAGES),$(ECO2_STAMPS)/$(stage).sum) \
            $(addprefix $(ECO2_PNR)/,eco2_connect.def eco2_pruned.def eco2_branches.def eco2_route.def eco.odb final.odb)

$(ECO2_STAMPS)/connect.sum: $(ECO2_START)/final.odb flow-force
	$(call content_stamp,$(eco2_connect_inputs))
$(ECO2_STAMPS)/prune.sum: $(ECO2_PNR)/eco2_connect.def flow-force
	$(call content_stamp,$(eco2_prune_inputs))
$(ECO2_STAMPS)/route.sum: $(ECO2_PNR)/eco2_pruned.def flow-force
	$(call content_stamp,$(eco2_route_inputs))
$(ECO2_STAMPS)/splice.sum: $(ECO2_PNR)/eco2_branches.def flow-force
	$(call content_stamp,$(eco2_splice_inputs))
$(ECO2_STAMPS)/assemble.sum: $(ECO2_PNR)/eco2_route.def flow-force
	$(call content_stamp,$(eco2_assemble_inputs))
$(ECO2_STAMPS)/finish.sum: $(ECO2_PNR)/eco.odb flow-force
	$(call content_stamp,$(eco2_finish_inputs))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Netlist edits on the spares: the new connectivity on the base wiring, the
# list of changed nets and the pins of every base net that loses one.
$(ECO2_PNR)/eco2_connect.def: $(ECO2_STAMPS)/connect.sum
	@rm -f $@
	$(call eco2_stage,eco2_connect,,connect)
	@grep -h '^eco2:' $(ECO2_LOGS)/connect.log

# The stub of every cut pin comes off its base net, and nothing else.
$(ECO2_PNR)/eco2_pruned.def: $(ECO2_STAMPS)/prune.sum
	@echo "eco2: prune"
	@python3 flow/eco2_wiring.py prune $(ECO2_PNR)/eco2_connect.def $(ECO2_PNR)/eco2_pins.txt $@ \
	  $(ECO2_PNR)/eco2_pruned.rpt > $(ECO2_LOGS)/prune.log || { cat $(ECO2_LOGS)/prune.log; rm -f $@; exit 1; }

# New wiring in a scratch session with every other net held as special wiring
$(ECO2_PNR)/eco2_branches.def: $(ECO2_STAMPS)/route.sum
	@rm -f $@
	$(call eco2_stage,eco2_route,,route)
	@grep -h 'Number of violations' $(ECO2_LOGS)/route.log | tail -n 1

# The routed nets of the fix go back into the pruned DEF, and a base wire
# of a tapped net that moved, or any change from via3 up, stops the stage.
$(ECO2_PNR)/eco2_route.def: $(ECO2_STAMPS)/splice.sum
	@echo "eco2: splice"
	@python3 flow/eco2_wiring.py splice $(ECO2_PNR)/eco2_pruned.def $(ECO2_PNR)/eco2_branches.def \
	  $(ECO2_PNR)/eco2_nets.txt $@ $(ECO2_PNR)/eco2_splice.rpt > $(ECO2_LOGS)/splice.log \
	  || { cat $(ECO2_LOGS)/splice.log; rm -f $@; exit 1; }

# No diode can be added, so any antenna violation stops the stage.
$(ECO2_PNR)/eco.odb: $(ECO2_STAMPS)/assemble.sum
	@rm -f $@
	$(call eco2_stage,eco2_assemble,,assemble)
	$(call eco2_stage,antenna_check,FLOW_ANTENNA_DEF=$(ECO2_PNR)/eco.def FLOW_ANTENNA_NETS=$(ECO2_PNR)/eco_antenna_nets.txt,antenna_check)
	@if [ -s $(ECO2_PNR)/eco_antenna_nets.txt ]; then \
	  rm -f $@; cat $(ECO2_PNR)/eco_antenna_nets.txt; echo "eco2: antenna violations, list in $(ECO2_PNR)/eco_antenna_nets.txt"; exit 1; \
	fi

$(ECO2_PNR)/final.odb: $(ECO2_STAMPS)/finish.sum
	@rm -f $@
	$(call eco2_stage,finish,FLOW_FILL=0,finish)
	@grep -h 'worst slack' $(ECO2_LOGS)/finish.log

# Release 1.4's layout is rebuilt, or found unchanged, by its own rules first.
.PHONY: eco2-pnr
eco2-pnr: spare-pnr
	@$(MAKE) --no-print-directory $(ECO2_PNR)/final.odb

# Pictures of the fix's layout: the whole die, the band from the list writer
# to the register file with the used spares highlighted, and a map of the
# groups used and the fix's nets. The small copy and the map are the
# pictures in runs/ and the README.
.PHONY: eco2-image
eco2-image: eco2-pnr
	@grep -v '^#' $(ECO2_PNR)/eco2_spares.txt > $(ECO2_PNR)/eco2_used.txt
	@$(ECO2_ENV) FLOW_IMAGE_DEF=$(ECO2_PNR)/final.def FLOW_IMAGE_PNG=$(ECO2_PNR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(ECO2_LOGS)/image.log 2>&1
	@$(ECO2_ENV) FLOW_IMAGE_DEF=$(ECO2_PNR)/final.def FLOW_IMAGE_PNG=$(ECO2_PNR)/used_spares.png \
	  FLOW_IMAGE_HIGHLIGHT=$(ECO2_PNR)/eco2_used.txt FLOW_IMAGE_AREA="420 420 1980 720" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/image.tcl > $(ECO2_LOGS)/image_used.log 2>&1 < /dev/null
	@convert $(ECO2_PNR)/final.png -resize 900x -colors 256 PNG8:$(ECO2_PNR)/layout_small.png
	@convert $(ECO2_PNR)/used_spares.png -resize 1200x -colors 256 PNG8:$(ECO2_PNR)/used_spares_small.png
	@python3 scripts/eco2_map.py $(SPARE_PNR)/floorplan.rpt $(SPARE_PNR)/spares.rpt $(ECO2_PNR)/final.def \
	  $(ECO2_PNR)/eco2_nets.txt $(ECO2_PNR)/eco2_map.svg
	@convert $(ECO2_PNR)/eco2_map.svg -colors 256 PNG8:$(ECO2_PNR)/eco2_map.png
	@ls $(ECO2_PNR)/*.png
