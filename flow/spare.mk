# ==============================================================================
# spare.mk: release 1.4, the low-power grade with spare cells
# ==============================================================================

# Release 1.3's netlist is laid out afresh in its own folder with spare cell
# groups added before global placement, on the same outline, pins and macro
# places.
SPARE          := fold_resolver_100mhz_spare
SPARE_DIR      := build/$(SPARE)
SPARE_PNR      := $(SPARE_DIR)/pnr
SPARE_CHECKS   := $(SPARE_DIR)/checks
SPARE_SETTINGS := flow/spare_100mhz.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FLOW_ENV_SPARE = FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(SPARE_PNR) FLOW_GRADE=$(SPARE_SETTINGS)

SPARE_FLOW := PNR_DIR=$(SPARE_PNR) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_GRADE=$(SPARE_SETTINGS) \
              FLOW_PIN_SOURCE=$(PNR_DIR)/floorplan.def FLOW_PLACE_START=spares

.PHONY: spare-spares spare-place spare-cts spare-pnr spare-image
spare-spares: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory $(SPARE_PNR)/spares.odb $(SPARE_FLOW)

spare-place: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place $(SPARE_FLOW)

spare-cts: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory cts $(SPARE_FLOW)

spare-pnr: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory pnr $(SPARE_FLOW)

# The whole die, the whole die with every spare cell highlighted, and a map
# of the groups with their reach. The small copies and the map are the
# pictures in runs/ and the README.
spare-image: spare-pnr
	@$(MAKE) --no-print-directory image $(SPARE_FLOW)
	@$(MAKE) --no-print-directory spare-check SPARE_DB=$(SPARE_PNR)/final.odb SPARE_LIST=$(SPARE_PNR)/spare_list.txt
	@awk '/^  spare_/ { print $$1 }' $(SPARE_PNR)/spare_list.txt > $(SPARE_PNR)/spare_cells.txt
	@$(FLOW_ENV_SPARE) FLOW_IMAGE_DEF=$(SPARE_PNR)/final.def FLOW_IMAGE_PNG=$(SPARE_PNR)/spares.png \
	  FLOW_IMAGE_HIGHLIGHT=$(SPARE_PNR)/spare_cells.txt FLOW_IMAGE_AREA="0 0 2465.645 1761.175" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/image.tcl > $(SPARE_PNR)/logs/image_spares.log 2>&1 < /dev/null
	@convert $(SPARE_PNR)/final.png -resize 900x -colors 256 PNG8:$(SPARE_PNR)/layout_small.png
	@convert $(SPARE_PNR)/spares.png -resize 900x -colors 256 PNG8:$(SPARE_PNR)/spares_small.png
	@python3 scripts/spare_map.py $(SPARE_PNR)/floorplan.rpt $(SPARE_PNR)/spares.rpt $(SPARE_PNR)/spare_map.svg
	@convert $(SPARE_PNR)/spare_map.svg -colors 256 PNG8:$(SPARE_PNR)/spare_map.png
	@ls $(SPARE_PNR)/*.png

# ------------------------------------------------------------------------------
# Plan records
# ------------------------------------------------------------------------------

# Release 1.3's tree read from its layout, its clock tree stage run again on
# its own placement unpadded and with the bank gates fed over plain wires,
# and the spare groups measured against its placed logic cells.
SPARE_PLAN     := $(SPARE_DIR)/plan
SPARE_PLAN_ENV  = FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_KIT=$(FLOW_KIT) FLOW_THREADS=$(FLOW_THREADS) \
                  FLOW_HOOKS=$(PNR_HOOKS) FLOW_OUT=$(SPARE_PLAN)/$(1) FLOW_GRADE=$(SPARE_PLAN)/$(1)/settings.tcl

.PHONY: spare-plan
spare-plan: lp-pnr spare-spares
	@rm -rf $(SPARE_PLAN) && mkdir -p $(SPARE_PLAN)/unpadded $(SPARE_PLAN)/wire
	@BRANCHES_DB=$(LP_PNR)/final.odb FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(LP_SDC) $(PNR) -no_init -exit scripts/clock_branches.tcl \
	  > $(SPARE_PLAN)/release13_final.log 2>&1
	@printf 'source $(LP_SETTINGS)\nset pad_rounds 1\nset pad_delay 1000.0\n' > $(SPARE_PLAN)/unpadded/settings.tcl
	@printf 'source $(LP_SETTINGS)\nset bank_gate_feed wire\n' > $(SPARE_PLAN)/wire/settings.tcl
	@for variant in unpadded wire; do \
	  cp $(LP_PNR)/place.odb $(SPARE_PLAN)/$$variant/place.odb; \
	  $(call SPARE_PLAN_ENV,$$variant) $(PNR) -no_init -exit flow/cts.tcl > $(SPARE_PLAN)/$$variant/cts.log 2>&1 \
	    || { tail -n 20 $(SPARE_PLAN)/$$variant/cts.log; exit 1; }; \
	  BRANCHES_DB=$(SPARE_PLAN)/$$variant/cts.odb FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(LP_SDC) $(PNR) -no_init -exit \
	    scripts/clock_branches.tcl > $(SPARE_PLAN)/$$variant/branches.log 2>&1; \
	  CHECK_CLOCKS_DB=$(SPARE_PLAN)/$$variant/cts.odb CHECK_CLOCKS_CORNER=slow FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(LP_SDC) \
	    $(PNR) -no_init -exit scripts/check_clocks.tcl > $(SPARE_PLAN)/$$variant/clocks.log 2>&1; \
	  grep -h 'clock plan:' $(SPARE_PLAN)/$$variant/cts.log; grep -h '^core_clk ' $(SPARE_PLAN)/$$variant/clocks.log; \
	done
	@python3 scripts/spare_reach.py $(LP_PNR)/final.def $(SPARE_PNR)/spares.rpt $(FLOW_KIT)/sky130_fd_sc_hd.lef \
	  | tee $(SPARE_PLAN)/reach_release13.txt

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Release 1.3's own checks on the new layout, with the tree targets of the
# release in the clock check on placement parasitics, as release 1.3's
# figures were taken, the same check on the flow's extracted parasitics as a
# record, and the spare check on the final database.
SPARE_NETLISTS = $(LP_NETLIST) $(SPARE_PNR)/$(TOP).v $(SPARE_PNR)/final.def

.PHONY: spare-checks
spare-checks: spare-pnr $(LP_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-scan $(SPARE_FLOW) CHECKS_DIR=$(SPARE_CHECKS) \
	  SCAN_STAGE=$(SPARE_PNR)/final.odb SCAN_LAYOUT=$(SPARE_PNR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-clocks $(SPARE_FLOW) CHECKS_DIR=$(SPARE_CHECKS) \
	  CLOCKS_STAGE=$(SPARE_PNR)/final.odb CLOCKS_SKEW_LIMIT=0.34 CLOCKS_MEAN_LIMIT=4.831 CLOCKS_PAD_LIMIT=246 || status=1; \
	$(MAKE) --no-print-directory check-clocks $(SPARE_FLOW) CHECKS_DIR=$(SPARE_CHECKS)/extracted \
	  CLOCKS_STAGE=$(SPARE_PNR)/final.odb CLOCKS_SPEF_DIR=$(SPARE_PNR) || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(SPARE_FLOW) CHECK_DEF=$(SPARE_PNR)/final.def \
	  CHECK_CHAINS=$(SPARE_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(LP_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(SPARE_CHECKS) \
	  XCHECK_NETLIST=$(LP_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(LP_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(SPARE_CHECKS)/layout \
	  XCHECK_NETLIST=$(SPARE_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(SPARE_NETLISTS); do \
	  printf '%-48s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-wrap WRAP_SRC=$(LP_SRC) WRAP_DIR=$(SPARE_CHECKS)/wrap WRAP_PERIOD=10 || status=1; \
	$(MAKE) --no-print-directory activity-survey ACTIVITY_SRC=$(LP_SRC) ACTIVITY_LIST=tests/activity/gates_lp.txt \
	  ACTIVITY_DIR=$(SPARE_CHECKS)/activity ACTIVITY_RECORD=$(SPARE_CHECKS)/activity/gates.txt || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_DB=$(SPARE_PNR)/final.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "spare-checks: FAIL"; exit 1; fi; \
	echo "spare-checks: PASS"

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_SPARE := signoff/$(SPARE).toml

.PHONY: spare-early spare-floorplan spare-placed-check
spare-early: spare-place
	@$(SIGNOFF) run $(SIGNOFF_SPARE) --early $(SPARE_PNR)/place.def --out build/signoff/spare_early

spare-floorplan: spare-place
	@$(MAKE) --no-print-directory check-floorplan $(SPARE_FLOW) CHECK_DEF=$(SPARE_PNR)/place.def

# The spare check and its self-test on the placed database, where the clock
# leaf nets of the tree are still missing.
spare-placed-check: spare-place
	@$(MAKE) --no-print-directory spare-check SPARE_DB=$(SPARE_PNR)/place.odb
	@$(MAKE) --no-print-directory spare-check-selftest SPARE_DB=$(SPARE_PNR)/place.odb
