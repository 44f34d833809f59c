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
