# ==============================================================================
# compact.mk: release 1.7, the compact derivative on an outline of its own
# ==============================================================================

# Release 1.5's patched copy takes the port mends of release 1.7, is
# synthesized with release 1.3's operator choices, and is laid out afresh on
# the compact outline: floorplan, grid, a trial placement without spares,
# spare groups set by the trial's density, placement, tree, routing and GDS,
# each stage in its own database.
COMPACT          := fold_resolver_compact
COMPACT_DIR      := build/$(COMPACT)
COMPACT_SRC      := $(COMPACT_DIR)/src
COMPACT_PATCHES  := eco/eco3/rtl.patch $(wildcard eco/eco3/tb.patch)
COMPACT_RTL      := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(RTL_FILES))
COMPACT_SYNTH    := $(COMPACT_DIR)/synth
COMPACT_NETLIST  := $(COMPACT_SYNTH)/$(TOP).v
COMPACT_EQ_DIR   := $(COMPACT_DIR)/equivalence
COMPACT_PNR      := $(COMPACT_DIR)/pnr
COMPACT_TRIAL    := $(COMPACT_DIR)/trial
COMPACT_CHECKS   := $(COMPACT_DIR)/checks
COMPACT_STUDY    := $(COMPACT_DIR)/study
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_THREADS  := 8

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/compact_src.sum: $(ECO2_SRC)/patched stamp-force
	$(call input_stamp,$(STAMPS)/eco2_src.sum $(COMPACT_PATCHES))

$(COMPACT_SRC)/patched: $(STAMPS)/compact_src.sum
	@echo "compact: patched copy of the RTL and testbench in $(COMPACT_SRC)"
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCHES); do \
	  patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "compact: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

# The stamp reads the patched RTL itself, so a change of the testbench
# patch alone leaves the netlist and the layout as they are.
compact_synth_inputs = $(COMPACT_RTL) $(LP_SYNTH)/choices.txt $(SDC_FILES) $(LP_SDC) $(ECO_SYNTH_FILES) \
                       $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/compact_synth.sum: $(COMPACT_SRC)/patched $(LP_NETLIST) stamp-force
	$(call input_stamp,$(compact_synth_inputs))

$(COMPACT_NETLIST): $(STAMPS)/compact_synth.sum
	@echo "synthesis: $(TOP) with the release 1.7 patch"
	@rm -rf $(COMPACT_SYNTH) && mkdir -p $(COMPACT_SYNTH)/logs
	@$(call synthesize_like,$(LP_SYNTH)/choices.txt,$(COMPACT_SYNTH)/choices.txt,flat,$(COMPACT_SYNTH),$(LP_SDC),$(COMPACT_SYNTH)/logs/flat.log,$(COMPACT_RTL))
	@grep -h 'period found\|^area\|^cells' $(COMPACT_SYNTH)/results_flat.txt
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

$(STAMPS)/compact_equivalence.sum: $(COMPACT_NETLIST) stamp-force
	$(call input_stamp,$(COMPACT_NETLIST) $(COMPACT_RTL) $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY))

$(STAMPS)/compact_equivalence.done: $(STAMPS)/compact_equivalence.sum
	@echo "equivalence: release 1.7 netlist against its patched RTL"
	@$(call eq_reference,$(COMPACT_EQ_DIR)/reference/$(TOP).v,,$(COMPACT_EQ_DIR)/reference/$(TOP).log,$(COMPACT_RTL))
	@$(call eq_run,synth,$(COMPACT_EQ_DIR)/synth,$(COMPACT_NETLIST),$(COMPACT_EQ_DIR)/reference/$(TOP).v,$(COMPACT_SYNTH)/stages)
	@touch $@

.PHONY: compact-src compact-synth compact-equivalence
compact-src: $(COMPACT_SRC)/patched
compact-synth: $(COMPACT_NETLIST)
compact-equivalence: $(STAMPS)/compact_equivalence.done

# ------------------------------------------------------------------------------
# Port cases and reset order
# ------------------------------------------------------------------------------

# The bench's port cases on release 1.5's RTL, which they must fail: a
# register write held through a register port reset is carried out twice,
# s_det_tready falls inside a pair when ENABLE falls as its A descriptor is
# taken, and a read held through the reset and dropped after it is carried
# out again and its cfg_ack taken by the next request.
COMPACT_PORT_SELFTEST := $(COMPACT_CHECKS)/port_selftest
COMPACT_ONCE_CASE     := +test=reg_reset +seed=8 +then=port_reg_reset_once +period_ns=10
COMPACT_ONCE_MESSAGE  := so the write landed twice
COMPACT_STALL_CASE    := +test=backpressure +seed=2 +then=enable_at_descriptor +period_ns=10
COMPACT_STALL_MESSAGE := s_det_tready low inside a pair.s lists
COMPACT_DROP_CASE     := +test=reg_reset +seed=8 +then=port_reg_reset_drop +period_ns=10
COMPACT_DROP_MESSAGE  := cfg_ack rose with cfg_req low

.PHONY: compact-port-selftest compact-reset-order compact-reset-order-selftest
compact-port-selftest: $(COMPACT_SRC)/patched $(ECO2_SRC)/patched
	@rm -rf $(COMPACT_PORT_SELFTEST) && mkdir -p $(COMPACT_PORT_SELFTEST)
	@cp -r $(ECO2_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_PORT_SELFTEST)/
	@PDK_ROOT=$(PDK_ROOT) scripts/gate_assertion.sh $(COMPACT_PORT_SELFTEST) $(COMPACT_PORT_SELFTEST)/once.log \
	  "$(COMPACT_ONCE_CASE)"
	@grep -q '$(COMPACT_ONCE_MESSAGE)' $(COMPACT_PORT_SELFTEST)/once.log \
	  && grep -q '^BENCH FAIL' $(COMPACT_PORT_SELFTEST)/once.log \
	  || { tail -n 5 $(COMPACT_PORT_SELFTEST)/once.log; echo "compact-port-selftest: FAIL (release 1.5's RTL passed the held-write case)"; exit 1; }
	@$(COMPACT_PORT_SELFTEST)/verilator/Vfold_resolver_tb $(COMPACT_STALL_CASE) > $(COMPACT_PORT_SELFTEST)/stall.log 2>&1; \
	grep -q '$(COMPACT_STALL_MESSAGE)' $(COMPACT_PORT_SELFTEST)/stall.log \
	  && grep -q '^BENCH FAIL' $(COMPACT_PORT_SELFTEST)/stall.log \
	  || { tail -n 5 $(COMPACT_PORT_SELFTEST)/stall.log; echo "compact-port-selftest: FAIL (release 1.5's RTL passed the ENABLE case)"; exit 1; }
	@$(COMPACT_PORT_SELFTEST)/verilator/Vfold_resolver_tb $(COMPACT_DROP_CASE) > $(COMPACT_PORT_SELFTEST)/drop.log 2>&1; \
	grep -q '$(COMPACT_DROP_MESSAGE)' $(COMPACT_PORT_SELFTEST)/drop.log \
	  && grep -q '^BENCH FAIL' $(COMPACT_PORT_SELFTEST)/drop.log \
	  || { tail -n 5 $(COMPACT_PORT_SELFTEST)/drop.log; echo "compact-port-selftest: FAIL (release 1.5's RTL passed the dropped-request case)"; exit 1; }
	@echo "compact-port-selftest: PASS (release 1.5's RTL fails the held-write, ENABLE and dropped-request cases)"

compact-reset-order: $(COMPACT_SRC)/patched
	@$(MAKE) --no-print-directory check-reset-order RESET_ORDER_ROOT=$(COMPACT_SRC) \
	  RESET_ORDER_DIR=$(COMPACT_CHECKS)/reset_order

compact-reset-order-selftest: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory check-reset-order-selftest RESET_ORDER_FAULTY_ROOT=$(ECO2_SRC) \
	  RESET_ORDER_DIR=$(COMPACT_CHECKS)/reset_order_selftest

# The pins' ports, edges and order come from the release floorplan, whose
# pins releases 1.2 to 1.5 copy.
COMPACT_BASE = FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_PIN_SOURCE=$(PNR_DIR)/floorplan.def \
               FLOW_THREADS=$(COMPACT_THREADS)
COMPACT_TRIAL_FLOW = PNR_DIR=$(COMPACT_TRIAL) $(COMPACT_BASE) FLOW_GRADE=$(COMPACT_SETTINGS)
# The layout misses the zero-overflow gate and goes on past it to detailed
# routing, which ends clean; the miss stands in signoff/pending with its
# figure (Fold Resolver Specification, section 15.2).
COMPACT_FLOW = PNR_DIR=$(COMPACT_PNR) $(COMPACT_BASE) FLOW_GRADE=$(COMPACT_SETTINGS) \
               FLOW_PLACE_START=spares FLOW_SPARE_TRIAL=$(COMPACT_TRIAL)/place.def FLOW_ROUTE_SPLIT=1 \
               FLOW_OVERFLOW_ALLOWED=2000 FLOW_CLOCK_TRIM=1

# ------------------------------------------------------------------------------
# Trial placement and layout
# ------------------------------------------------------------------------------

.PHONY: compact-floorplan compact-trial compact-spares compact-place compact-cts compact-pnr compact-image
compact-floorplan: $(COMPACT_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory floorplan $(COMPACT_TRIAL_FLOW)

compact-trial: $(COMPACT_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place $(COMPACT_TRIAL_FLOW)

compact-spares: compact-trial
	@$(MAKE) --no-print-directory $(COMPACT_PNR)/spares.odb $(COMPACT_FLOW)

compact-place: compact-trial
	@$(MAKE) --no-print-directory place $(COMPACT_FLOW)

compact-cts: compact-trial
	@$(MAKE) --no-print-directory cts $(COMPACT_FLOW)

compact-pnr: compact-trial
	@$(MAKE) --no-print-directory pnr $(COMPACT_FLOW)

compact-image: compact-pnr
	@$(MAKE) --no-print-directory image $(COMPACT_FLOW)
	@$(MAKE) --no-print-directory spare-check $(COMPACT_SPARE_CHECK) SPARE_DENSITY_MOST= SPARE_DB=$(COMPACT_PNR)/final.odb \
	  SPARE_LIST=$(COMPACT_PNR)/spare_list.txt
	@awk '/^  spare_/ { print $$1 }' $(COMPACT_PNR)/spare_list.txt > $(COMPACT_PNR)/spare_cells.txt
	@FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(COMPACT_PNR) FLOW_GRADE=$(COMPACT_SETTINGS) \
	  FLOW_IMAGE_DEF=$(COMPACT_PNR)/final.def FLOW_IMAGE_PNG=$(COMPACT_PNR)/spares.png \
	  FLOW_IMAGE_HIGHLIGHT=$(COMPACT_PNR)/spare_cells.txt FLOW_IMAGE_AREA="0 0 2162.09 1544.35" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/image.tcl > $(COMPACT_PNR)/logs/image_spares.log 2>&1 < /dev/null
	@convert $(COMPACT_PNR)/final.png -resize 900x -colors 256 PNG8:$(COMPACT_PNR)/layout_small.png
	@convert $(COMPACT_PNR)/spares.png -resize 900x -colors 256 PNG8:$(COMPACT_PNR)/spares_small.png
	@python3 scripts/spare_map.py $(COMPACT_PNR)/floorplan.rpt $(COMPACT_PNR)/spares.rpt $(COMPACT_PNR)/spare_map.svg
	@convert $(COMPACT_PNR)/spare_map.svg -colors 256 PNG8:$(COMPACT_PNR)/spare_map.png
	@ls $(COMPACT_PNR)/*.png

# ------------------------------------------------------------------------------
# Floorplan study
# ------------------------------------------------------------------------------

# Each arrangement is placed without spares and routed globally at 60%, and
# judged by its overflow (first and final iteration), congestion map, worst
# paths and wire lengths. The chosen arrangement is the trial placement of
# the layout; the others have folders of their own.
STUDY_ENV = FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(LP_SDC) FLOW_THREADS=$(COMPACT_THREADS) FLOW_HOOKS=$(PNR_HOOKS)

# $(call study_run,FOLDER,SETTINGS,NAME)
define study_run
	@$(STUDY_ENV) FLOW_OUT=$(1) FLOW_GRADE=$(2) STUDY_NAME=$(3) \
	  $(PNR) -no_init -exit scripts/floorplan_study.tcl > $(1)/logs/study.log 2>&1 \
	  || { tail -n 20 $(1)/logs/study.log; exit 1; }
	@grep -h -E '^study|GRT-9038|GRT-9010|GRT-0018|^worst slack|^tns' $(1)/logs/study.log > $(1)/study.txt
	@python3 scripts/congestion_map.py $(1)/floorplan.rpt $(1)/study_congestion.rpt $(1)/congestion.svg "$(3)" \
	  >> $(1)/study.txt
	@convert $(1)/congestion.svg -colors 256 PNG8:$(1)/congestion.png
	@grep -E 'first routes|GRT-9010|^worst slack max|wirelength|length ' $(1)/study.txt
endef

.PHONY: compact-study compact-study-rows compact-study-staggered compact-study-corridor
compact-study-rows: $(COMPACT_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place PNR_DIR=$(COMPACT_STUDY)/rows $(COMPACT_BASE) FLOW_GRADE=flow/compact_rows.tcl
	$(call study_run,$(COMPACT_STUDY)/rows,flow/compact_rows.tcl,rows)

compact-study-staggered: $(COMPACT_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place PNR_DIR=$(COMPACT_STUDY)/staggered $(COMPACT_BASE) FLOW_GRADE=flow/compact_staggered.tcl
	$(call study_run,$(COMPACT_STUDY)/staggered,flow/compact_staggered.tcl,staggered)

compact-study-corridor: compact-trial
	$(call study_run,$(COMPACT_TRIAL),$(COMPACT_SETTINGS),corridor)

compact-study: compact-study-rows compact-study-staggered compact-study-corridor

# ------------------------------------------------------------------------------
# Checks on the placed layout
# ------------------------------------------------------------------------------

SIGNOFF_COMPACT := signoff/$(COMPACT).toml

# The spare check with the density limit of the specification, on the
# stage's record of groups and release 1.5's synthesized netlist.
COMPACT_SPARE_CHECK = SPARE_SYNTH=$(COMPACT_NETLIST) SPARE_RECORD=$(COMPACT_PNR)/spares.rpt \
                      SPARE_CHECK_DIR=$(COMPACT_CHECKS)/spares SPARE_DENSITY_MOST=650

# The shipped RTL is judged with coverage and mutants as well as its bench.
.PHONY: compact-function compact-early compact-floorplan-check compact-placed-check
compact-function: $(STAMPS)/kit.done $(COMPACT_SRC)/patched
	@$(SIGNOFF) run $(SIGNOFF_COMPACT) --only lock,design,bench,coverage,mutants --out build/signoff/compact_function

compact-early: compact-place
	@$(SIGNOFF) run $(SIGNOFF_COMPACT) --early $(COMPACT_PNR)/place.def --out build/signoff/compact_early

compact-floorplan-check: compact-place
	@$(MAKE) --no-print-directory check-floorplan $(COMPACT_FLOW) CHECK_DEF=$(COMPACT_PNR)/place.def

# The spare check and its self-test on the placed database, where the clock
# leaf nets of the tree are still missing. The density limit, which the
# layout misses and signoff/pending lists, is judged in compact-checks;
# here the figure is printed, and the self-test judges density at the
# placement's own largest count.
compact-placed-check: compact-place
	@$(MAKE) --no-print-directory spare-check $(COMPACT_SPARE_CHECK) SPARE_DENSITY_MOST= SPARE_DB=$(COMPACT_PNR)/place.odb
	@largest=$$(sed -n 's/^summary density *largest \([0-9]*\) .*/\1/p' $(COMPACT_CHECKS)/spares/check.log); \
	$(MAKE) --no-print-directory spare-check-selftest $(COMPACT_SPARE_CHECK) SPARE_DB=$(COMPACT_PNR)/place.odb \
	  SPARE_DENSITY_MOST=$${largest:-0}

# ------------------------------------------------------------------------------
# Outline solve
# ------------------------------------------------------------------------------

# The outline solve at 60% with release 1.4's spare area, unfrozen, as a
# record of where the frozen die height comes from.
COMPACT_SOLVE := $(COMPACT_DIR)/solve

.PHONY: compact-solve
compact-solve: $(COMPACT_NETLIST) $(PNR_DIR)/floorplan.odb
	@rm -rf $(COMPACT_SOLVE) && mkdir -p $(COMPACT_SOLVE)
	@printf 'source $(COMPACT_SETTINGS)\nset frozen_die_height ""\n' > $(COMPACT_SOLVE)/settings.tcl
	@FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(COMPACT_SOLVE) \
	  FLOW_THREADS=$(COMPACT_THREADS) FLOW_GRADE=$(COMPACT_SOLVE)/settings.tcl FLOW_PIN_SOURCE=$(PNR_DIR)/floorplan.def \
	  $(PNR) -no_init -exit flow/floorplan.tcl > $(COMPACT_SOLVE)/floorplan.log 2>&1 \
	  || { tail -n 20 $(COMPACT_SOLVE)/floorplan.log; exit 1; }
	@grep -E '^(die_|cell_area|macro_area|core_area|keepout_area|start_util)' $(COMPACT_SOLVE)/floorplan.rpt

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Release 1.5's own checks on the derivative's layout, with the tree
# targets of section 15.7 judged on extracted wires, and the spare check
# with the density limit. The layout misses that limit, so the self-test
# judges density at the layout's own largest count, which the copy with a
# dense group removed must then break. The reset order bench and the port
# cases' self-tests judge release 1.7's RTL.
COMPACT_NETLISTS = $(COMPACT_NETLIST) $(COMPACT_PNR)/$(TOP).v $(COMPACT_PNR)/final.def

.PHONY: compact-checks
compact-checks: compact-pnr $(COMPACT_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-scan $(COMPACT_FLOW) CHECKS_DIR=$(COMPACT_CHECKS) \
	  SCAN_STAGE=$(COMPACT_PNR)/final.odb SCAN_LAYOUT=$(COMPACT_PNR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-clocks $(COMPACT_FLOW) CHECKS_DIR=$(COMPACT_CHECKS)/extracted \
	  CLOCKS_STAGE=$(COMPACT_PNR)/final.odb CLOCKS_SPEF_DIR=$(COMPACT_PNR) \
	  CLOCKS_SKEW_LIMIT=0.34 CLOCKS_MEAN_LIMIT=4.40 CLOCKS_PAD_LIMIT=200 || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_FLOW) CHECK_DEF=$(COMPACT_PNR)/final.def \
	  CHECK_CHAINS=$(COMPACT_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(COMPACT_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(COMPACT_CHECKS) \
	  XCHECK_NETLIST=$(COMPACT_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(COMPACT_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(COMPACT_CHECKS)/layout \
	  XCHECK_NETLIST=$(COMPACT_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(COMPACT_NETLISTS); do \
	  printf '%-48s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-wrap WRAP_SRC=$(COMPACT_SRC) WRAP_DIR=$(COMPACT_CHECKS)/wrap WRAP_PERIOD=10 || status=1; \
	$(MAKE) --no-print-directory activity-survey ACTIVITY_SRC=$(COMPACT_SRC) ACTIVITY_LIST=tests/activity/gates_lp.txt \
	  ACTIVITY_DIR=$(COMPACT_CHECKS)/activity ACTIVITY_RECORD=$(COMPACT_CHECKS)/activity/gates.txt || status=1; \
	$(MAKE) --no-print-directory spare-check $(COMPACT_SPARE_CHECK) SPARE_DB=$(COMPACT_PNR)/final.odb \
	  SPARE_LIST=$(COMPACT_CHECKS)/spares/spare_list.txt || status=1; \
	largest=$$(sed -n 's/^summary density *largest \([0-9]*\) .*/\1/p' $(COMPACT_CHECKS)/spares/check.log); \
	$(MAKE) --no-print-directory spare-check-selftest $(COMPACT_SPARE_CHECK) SPARE_DB=$(COMPACT_PNR)/final.odb \
	  SPARE_DENSITY_MOST=$${largest:-0} || status=1; \
	$(MAKE) --no-print-directory compact-reset-order compact-reset-order-selftest compact-port-selftest || status=1; \
	if [ $$status -ne 0 ]; then echo "compact-checks: FAIL"; exit 1; fi; \
	echo "compact-checks: PASS"
