# ==============================================================================
# eco2.mk: release 1.5, metal-only STOP_ON_ERROR fix
# ==============================================================================

# Release 1.3's patched copy takes one more patch for the RTL and the
# testbench. The copy is resynthesized for equivalence only, while the layout
# is release 1.4's routed database with the fix wired onto its spare cells.
ECO2          := fold_resolver_100mhz_eco2
ECO2_DIR      := build/$(ECO2)
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch eco/eco2/model.patch)
ECO2_RTL      := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_SYNTH    := $(ECO2_DIR)/synth
ECO2_NETLIST  := $(ECO2_SYNTH)/$(TOP).v
ECO2_EQ_DIR   := $(ECO2_DIR)/equivalence
ECO2_PNR      := $(ECO2_DIR)/pnr
ECO2_CHECKS   := $(ECO2_DIR)/checks

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/eco2_src.sum: $(LP_SRC)/patched stamp-force
	$(call input_stamp,$(STAMPS)/lp_src.sum $(ECO2_PATCHES))

$(ECO2_SRC)/patched: $(STAMPS)/eco2_src.sum
	@echo "eco2: patched copy of the RTL and testbench in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

# The netlist follows release 1.3's operator choices. It is the reference of
# the ECO layout's equivalence and is never laid out, so a period estimate
# over the clock is reported and does not stop the build.
eco2_synth_inputs = $(STAMPS)/eco2_src.sum $(LP_SYNTH)/choices.txt $(SDC_FILES) $(LP_SDC) $(ECO_SYNTH_FILES) \
                    $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/eco2_synth.sum: $(ECO2_SRC)/patched $(LP_NETLIST) stamp-force
	$(call input_stamp,$(eco2_synth_inputs))

$(ECO2_NETLIST): $(STAMPS)/eco2_synth.sum
	@echo "synthesis: $(TOP) with the release 1.5 patch"
	@rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)/logs
	@SYNTH_REFERENCE_ONLY=1 $(call synthesize_like,$(LP_SYNTH)/choices.txt,$(ECO2_SYNTH)/choices.txt,flat,$(ECO2_SYNTH),$(LP_SDC),$(ECO2_SYNTH)/logs/flat.log,$(ECO2_RTL))
	@grep -h 'period found\|^area\|^cells' $(ECO2_SYNTH)/results_flat.txt
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

$(STAMPS)/eco2_equivalence.sum: $(ECO2_NETLIST) stamp-force
	$(call input_stamp,$(ECO2_NETLIST) $(STAMPS)/eco2_src.sum $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY))

$(STAMPS)/eco2_equivalence.done: $(STAMPS)/eco2_equivalence.sum
	@echo "equivalence: release 1.5 netlist against its patched RTL"
	@$(call eq_reference,$(ECO2_EQ_DIR)/reference/$(TOP).v,,$(ECO2_EQ_DIR)/reference/$(TOP).log,$(ECO2_RTL))
	@$(call eq_run,synth,$(ECO2_EQ_DIR)/synth,$(ECO2_NETLIST),$(ECO2_EQ_DIR)/reference/$(TOP).v,$(ECO2_SYNTH)/stages)
	@touch $@

# ------------------------------------------------------------------------------
# Self-test of the collision case
# ------------------------------------------------------------------------------

# A copy in which a CONTROL write wins over the stop's clear of ENABLE
# passes every case but the collision one, which must catch it.
ECO2_FAULT := tests/faults/stop_write_beats_clear.patch

.PHONY: eco2-stop-selftest
eco2-stop-selftest: $(ECO2_SRC)/patched
	@rm -rf $(ECO2_CHECKS)/stop_selftest && mkdir -p $(ECO2_CHECKS)/stop_selftest
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_CHECKS)/stop_selftest/
	@patch -d $(ECO2_CHECKS)/stop_selftest -p1 --quiet --no-backup-if-mismatch < $(ECO2_FAULT) \
	  || { echo "eco2-stop-selftest: FAIL ($(ECO2_FAULT) does not apply)"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) scripts/gate_assertion.sh $(ECO2_CHECKS)/stop_selftest $(ECO2_CHECKS)/stop_selftest/collision.log \
	  "+test=backpressure +seed=2 +then=stop_collision +period_ns=10"
	@grep -q 'no single trial between writes after and before the clearing cycle held the input' $(ECO2_CHECKS)/stop_selftest/collision.log \
	  && grep -q '^BENCH FAIL' $(ECO2_CHECKS)/stop_selftest/collision.log \
	  || { tail -n 5 $(ECO2_CHECKS)/stop_selftest/collision.log; echo "eco2-stop-selftest: FAIL (the faulty copy passed the collision case)"; exit 1; }
	@echo "eco2-stop-selftest: PASS (a CONTROL write that beats the clear is caught)"

.PHONY: eco2-src eco2-synth eco2-equivalence
eco2-src: $(ECO2_SRC)/patched
eco2-synth: $(ECO2_NETLIST)
eco2-equivalence: $(STAMPS)/eco2_equivalence.done

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# A recursive call that names the ECO folder as PNR_DIR, such as its views,
# takes the release stage rules for that folder and leaves these out.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO2_PNR)))
include flow/eco2_layout.mk
endif

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The spare check on the fix's layout takes release 1.4's group record and
# accepts the wired spares only from the fix's own record.
ECO2_SPARE_CHECK = SPARE_DB=$(ECO2_PNR)/final.odb SPARE_RECORD=$(SPARE_PNR)/spares.rpt \
                   SPARE_USED=$(ECO2_PNR)/eco2_spares.txt SPARE_CHECK_DIR=$(ECO2_CHECKS)/spares

# Release 1.4's own checks on the fix's layout: scan shift through every
# chain with the used spare flip-flop in its place, clocks at three corners
# with release 1.4's tree limits and on extracted wires as a record,
# floorplan, four-state outputs of the patched RTL, the resynthesized
# netlist and the layout netlist, excluded cells, the counter wrap bench,
# the gate activity limits, the spare check with the used spares from the
# fix's record, the free spares' reach by cell type as a record, and the
# per-layer comparison with release 1.4's GDS.
ECO2_NETLISTS = $(ECO2_NETLIST) $(ECO2_PNR)/$(TOP).v $(ECO2_PNR)/final.def

.PHONY: eco2-checks
eco2-checks: eco2-pnr $(ECO2_SRC)/patched $(ECO2_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory check-scan $(SPARE_FLOW) CHECKS_DIR=$(ECO2_CHECKS) SCAN_CHAINS=$(SPARE_PNR)/scan_chains.txt \
	  SCAN_STAGE=$(ECO2_PNR)/final.odb SCAN_LAYOUT=$(ECO2_PNR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-clocks $(SPARE_FLOW) CHECKS_DIR=$(ECO2_CHECKS) \
	  CLOCKS_STAGE=$(ECO2_PNR)/final.odb CLOCKS_SKEW_LIMIT=0.34 CLOCKS_MEAN_LIMIT=4.831 CLOCKS_PAD_LIMIT=246 || status=1; \
	$(MAKE) --no-print-directory check-clocks $(SPARE_FLOW) CHECKS_DIR=$(ECO2_CHECKS)/extracted \
	  CLOCKS_STAGE=$(ECO2_PNR)/final.odb CLOCKS_SPEF_DIR=$(ECO2_PNR) || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(SPARE_FLOW) CHECK_DEF=$(ECO2_PNR)/final.def \
	  CHECK_CHAINS=$(SPARE_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(ECO2_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(ECO2_CHECKS) \
	  XCHECK_NETLIST=$(ECO2_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(ECO2_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(ECO2_CHECKS)/layout \
	  XCHECK_NETLIST=$(ECO2_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(ECO2_NETLISTS); do \
	  printf '%-48s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-wrap WRAP_SRC=$(ECO2_SRC) WRAP_DIR=$(ECO2_CHECKS)/wrap WRAP_PERIOD=10 || status=1; \
	$(MAKE) --no-print-directory activity-survey ACTIVITY_SRC=$(ECO2_SRC) ACTIVITY_LIST=tests/activity/gates_lp.txt \
	  ACTIVITY_DIR=$(ECO2_CHECKS)/activity ACTIVITY_RECORD=$(ECO2_CHECKS)/activity/gates.txt || status=1; \
	$(MAKE) --no-print-directory spare-check $(ECO2_SPARE_CHECK) SPARE_LIST=$(ECO2_CHECKS)/spares/spare_list.txt || status=1; \
	$(MAKE) --no-print-directory spare-used-selftest $(ECO2_SPARE_CHECK) || status=1; \
	python3 scripts/spare_free_reach.py $(ECO2_PNR)/final.def $(SPARE_PNR)/spares.rpt $(FLOW_KIT)/sky130_fd_sc_hd.lef \
	  $(ECO2_PNR)/eco2_spares.txt > $(ECO2_CHECKS)/spares/free_reach.txt || status=1; \
	cat $(ECO2_CHECKS)/spares/free_reach.txt; \
	$(MAKE) --no-print-directory layer-compare LAYERS_DIR=$(ECO2_CHECKS)/layers || status=1; \
	$(MAKE) --no-print-directory layer-compare-selftest LAYERS_DIR=$(ECO2_CHECKS)/layers || status=1; \
	$(MAKE) --no-print-directory eco2-stop-selftest || status=1; \
	if [ $$status -ne 0 ]; then echo "eco2-checks: FAIL"; exit 1; fi; \
	echo "eco2-checks: PASS"

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_ECO2 := signoff/$(ECO2).toml

.PHONY: eco2-function eco2-early
eco2-function: $(STAMPS)/kit.done $(ECO2_SRC)/patched
	@$(SIGNOFF) run $(SIGNOFF_ECO2) --only lock,design,bench --out build/signoff/eco2_function

# The fix's layout needs release 1.4's routed database, so the early run
# reads the resynthesized netlist.
eco2-early: $(ECO2_NETLIST)
	@$(SIGNOFF) run $(SIGNOFF_ECO2) --early $(ECO2_NETLIST) --out build/signoff/eco2_early

# ------------------------------------------------------------------------------
# Survey of the base
# ------------------------------------------------------------------------------

# Release 1.4's netlist and routed database as the fix reads them: gates,
# flags, decode and reset nets, base layers of the tapped nets and the
# spare groups within reach.
.PHONY: eco2-survey
eco2-survey: spare-pnr
	@mkdir -p $(ECO2_DIR)
	@SURVEY_DB=$(SPARE_PNR)/final.odb FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(LP_SDC) $(PNR) -no_init -exit scripts/eco2_survey.tcl \
	  > $(ECO2_DIR)/survey.log 2>&1 || { tail -n 20 $(ECO2_DIR)/survey.log; echo "eco2-survey: failed"; exit 1; }
	@{ echo "# Generated by scripts/eco2_survey.tcl (make eco2-survey) from $(SPARE_PNR)/final.odb"; \
	  sed -n '/^== pair_done/,$$p' $(ECO2_DIR)/survey.log | grep -v '^\[\(INFO\|WARNING\)'; } > $(ECO2_DIR)/survey.txt
	@echo "eco2-survey: $(ECO2_DIR)/survey.txt"

# Worst slacks of the fix's paths on the parasitics of the level's last
# sign-off run, with the SDC's derates, in the layout tool's timer.
ECO2_PATHS_SPEF ?= build/signoff/$(ECO2)/parasitics

.PHONY: eco2-paths
eco2-paths:
	@[ -s $(ECO2_PATHS_SPEF)/ss_100C_1v60.spef ] || { echo "eco2-paths: no sign-off parasitics in $(ECO2_PATHS_SPEF)"; exit 1; }
	@PATHS_SPEF_DIR=$(ECO2_PATHS_SPEF) $(ECO2_ENV) $(PNR) -no_init -exit scripts/eco2_paths.tcl > $(ECO2_CHECKS)/paths.log 2>&1 \
	  || { tail -n 20 $(ECO2_CHECKS)/paths.log; echo "eco2-paths: failed"; exit 1; }
	@sed -n '/^path /,$$p' $(ECO2_CHECKS)/paths.log | tee $(ECO2_CHECKS)/paths.txt
