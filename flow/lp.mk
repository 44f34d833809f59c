# ==============================================================================
# lp.mk: release 1.3, the 100 MHz grade with gated macro and bank clocks
# ==============================================================================

# The release 1.1 copy that the grade builds from takes one more patch, with
# the macro port gates and the bank gates, and the result is laid out whole
# in its own folder on the release 1.2 outline, pins and macro places.
LP          := fold_resolver_100mhz_lp
LP_DIR      := build/$(LP)
LP_SRC      := $(LP_DIR)/src
LP_PATCH    := eco/power/rtl.patch
LP_RTL      := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LP_SDC      := $(GRADE_SDC)
LP_SETTINGS := flow/lp_100mhz.tcl
LP_SYNTH    := $(LP_DIR)/synth
LP_NETLIST  := $(LP_SYNTH)/$(TOP).v
LP_EQ_DIR   := $(LP_DIR)/equivalence
LP_PNR      := $(LP_DIR)/pnr
LP_CHECKS   := $(LP_DIR)/checks
LP_FAULT    := tests/faults/header_b_sweep_flag.patch

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(STAMPS)/lp_src.sum: $(ECO1_SRC)/patched stamp-force
	$(call input_stamp,$(STAMPS)/eco1_src.sum $(LP_PATCH))

$(LP_SRC)/patched: $(STAMPS)/lp_src.sum
	@echo "lp: patched copy of the RTL and testbench in $(LP_SRC)"
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(LP_SRC)/
	@patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH) \
	  || { echo "lp: $(LP_PATCH) does not apply"; exit 1; }
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

lp_synth_inputs = $(STAMPS)/lp_src.sum $(GRADE_SYNTH)/choices.txt $(SDC_FILES) $(LP_SDC) $(ECO_SYNTH_FILES) \
                  $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/lp_synth.sum: $(LP_SRC)/patched $(GRADE_NETLIST) stamp-force
	$(call input_stamp,$(lp_synth_inputs))

$(LP_NETLIST): $(STAMPS)/lp_synth.sum
	@echo "synthesis: $(TOP) at the 100 MHz grade with gated macro and bank clocks"
	@rm -rf $(LP_SYNTH) && mkdir -p $(LP_SYNTH)/logs
	@$(call synthesize_like,$(GRADE_SYNTH)/choices.txt,$(LP_SYNTH)/choices.txt,flat,$(LP_SYNTH),$(LP_SDC),$(LP_SYNTH)/logs/flat.log,$(LP_RTL))
	@grep -h 'period found\|^area\|^cells' $(LP_SYNTH)/results_flat.txt
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

$(STAMPS)/lp_equivalence.sum: $(LP_NETLIST) stamp-force
	$(call input_stamp,$(LP_NETLIST) $(STAMPS)/lp_src.sum $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY))

$(STAMPS)/lp_equivalence.done: $(STAMPS)/lp_equivalence.sum
	@echo "equivalence: release 1.3 netlist against its patched RTL"
	@$(call eq_reference,$(LP_EQ_DIR)/reference/$(TOP).v,,$(LP_EQ_DIR)/reference/$(TOP).log,$(LP_RTL))
	@$(call eq_run,synth,$(LP_EQ_DIR)/synth,$(LP_NETLIST),$(LP_EQ_DIR)/reference/$(TOP).v,$(LP_SYNTH)/stages)
	@touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LP_FLOW := PNR_DIR=$(LP_PNR) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_GRADE=$(LP_SETTINGS) \
           FLOW_PIN_SOURCE=$(PNR_DIR)/floorplan.def

.PHONY: lp-src lp-synth lp-equivalence lp-place lp-pnr lp-image lp-floorplan
lp-src: $(LP_SRC)/patched
lp-synth: $(LP_NETLIST)
lp-equivalence: $(STAMPS)/lp_equivalence.done

lp-place: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place $(LP_FLOW)

lp-pnr: $(LP_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory pnr $(LP_FLOW)

lp-image: lp-pnr
	@$(MAKE) --no-print-directory image $(LP_FLOW)
	@convert $(LP_PNR)/final.png -resize 900x -colors 256 PNG8:$(LP_PNR)/layout_small.png
	@ls $(LP_PNR)/*.png

lp-floorplan: lp-place
	@$(MAKE) --no-print-directory check-floorplan $(LP_FLOW) CHECK_DEF=$(LP_PNR)/place.def

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# A copy whose header B gates open on the sweep flag alone misses the first
# read of nearly every sweep, and the gate assertion must stop the workload.
.PHONY: lp-gate-selftest
lp-gate-selftest: $(LP_SRC)/patched
	@rm -rf $(LP_CHECKS)/gate_selftest && mkdir -p $(LP_CHECKS)/gate_selftest
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_CHECKS)/gate_selftest/
	@patch -d $(LP_CHECKS)/gate_selftest -p1 --quiet --no-backup-if-mismatch < $(LP_FAULT) \
	  || { echo "lp-gate-selftest: FAIL ($(LP_FAULT) does not apply)"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) scripts/gate_assertion.sh $(LP_CHECKS)/gate_selftest $(LP_CHECKS)/gate_selftest/workload.log
	@grep -q 'selected while its clock gate is closed' $(LP_CHECKS)/gate_selftest/workload.log \
	  || { tail -n 5 $(LP_CHECKS)/gate_selftest/workload.log; echo "lp-gate-selftest: FAIL (the faulty copy was not stopped by the gate assertion)"; exit 1; }
	@grep -m 1 'selected while its clock gate is closed' $(LP_CHECKS)/gate_selftest/workload.log
	@echo "lp-gate-selftest: PASS (header B gate on the sweep flag alone caught)"

# Each new gate's open cycles on the workload against the port accesses or
# bank loads behind it, as a power record.
.PHONY: lp-activity
lp-activity: $(LP_SRC)/patched
	@$(MAKE) --no-print-directory activity-survey ACTIVITY_SRC=$(LP_SRC) ACTIVITY_LIST=tests/activity/gates_lp.txt \
	  ACTIVITY_DIR=$(LP_CHECKS)/activity ACTIVITY_RECORD=$(LP_CHECKS)/activity/gates.txt

# Scan shift through every chain, clock trees at three corners with the bank
# and macro gates, floorplan, four-state outputs of the patched RTL, the
# netlist and the layout netlist, excluded cells and the counter wrap bench.
LP_NETLISTS = $(LP_NETLIST) $(LP_PNR)/$(TOP).v $(LP_PNR)/final.def

.PHONY: lp-checks
lp-checks: lp-pnr $(LP_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-scan $(LP_FLOW) CHECKS_DIR=$(LP_CHECKS) \
	  SCAN_STAGE=$(LP_PNR)/final.odb SCAN_LAYOUT=$(LP_PNR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-clocks $(LP_FLOW) CHECKS_DIR=$(LP_CHECKS) \
	  CLOCKS_STAGE=$(LP_PNR)/final.odb CLOCKS_SKEW_LIMIT=0.34 || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(LP_FLOW) CHECK_DEF=$(LP_PNR)/final.def \
	  CHECK_CHAINS=$(LP_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(LP_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(LP_CHECKS) \
	  XCHECK_NETLIST=$(LP_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(LP_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(LP_CHECKS)/layout \
	  XCHECK_NETLIST=$(LP_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(LP_NETLISTS); do \
	  printf '%-48s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-wrap WRAP_SRC=$(LP_SRC) WRAP_DIR=$(LP_CHECKS)/wrap WRAP_PERIOD=10 || status=1; \
	$(MAKE) --no-print-directory lp-activity || status=1; \
	if [ $$status -ne 0 ]; then echo "lp-checks: FAIL"; exit 1; fi; \
	echo "lp-checks: PASS"

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_LP := signoff/$(LP).toml

.PHONY: lp-function lp-early
lp-function: $(STAMPS)/kit.done $(LP_SRC)/patched
	@$(SIGNOFF) run $(SIGNOFF_LP) --only lock,design,bench --out build/signoff/lp_function

lp-early: lp-place
	@$(SIGNOFF) run $(SIGNOFF_LP) --early $(LP_PNR)/place.def --out build/signoff/lp_early
