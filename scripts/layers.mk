# ==============================================================================
# layers.mk   Per-layer GDS comparison for the metal-only ECO
# ==============================================================================

LAYERS_BASE    ?= build/fold_resolver_100mhz_spare/pnr/fold_resolver.gds
LAYERS_NEW     ?= build/fold_resolver_100mhz_eco2/pnr/fold_resolver.gds
LAYERS_ALLOW   ?= mcon met1 via1 met2 via2 met3
LAYERS_DIR     ?= build/fold_resolver_100mhz_eco2/checks/layers
LAYERS_MAP     ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
LAYERS_PYTHON  ?= python3
LAYERS_THREADS ?= 8
LAYERS_BAD_DIR := $(LAYERS_DIR)/selftest

# The GDS files are no prerequisites, so that a comparison never starts a
# layout run. A missing file fails in the script.
# $(call compare_layers,BASE,NEW,STEM) writes STEM.rpt, STEM.masks and STEM.log
compare_layers = $(LAYERS_PYTHON) scripts/compare_layers.py $(1) $(2) --allow "$(LAYERS_ALLOW)" \
	--layer-map $(LAYERS_MAP) --threads $(LAYERS_THREADS) --report $(3).rpt --masks $(3).masks > $(3).log 2>&1

.PHONY: layer-compare layer-compare-selftest

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

layer-compare:
	@mkdir -p $(LAYERS_DIR)
	@$(call compare_layers,$(LAYERS_BASE),$(LAYERS_NEW),$(LAYERS_DIR)/layers); status=$$?; \
	  grep '^compare_layers:' $(LAYERS_DIR)/layers.log || tail -n 5 $(LAYERS_DIR)/layers.log; \
	  echo "layer-compare: report $(LAYERS_DIR)/layers.rpt"; \
	  grep -q '^compare_layers: PASS' $(LAYERS_DIR)/layers.rpt && [ $$status -eq 0 ]

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# LAYERS_NEW must pass against itself with no changed mask, and a copy with
# one met4 shape of the top cell moved must fail on met4 alone.
layer-compare-selftest:
	@rm -rf $(LAYERS_BAD_DIR) && mkdir -p $(LAYERS_BAD_DIR)
	@$(call compare_layers,$(LAYERS_NEW),$(LAYERS_NEW),$(LAYERS_BAD_DIR)/same); status=$$?; \
	  grep '^compare_layers:' $(LAYERS_BAD_DIR)/same.log || tail -n 5 $(LAYERS_BAD_DIR)/same.log; \
	  [ $$status -eq 0 ] && grep -qx 'compare_layers: PASS, changed masks: none' $(LAYERS_BAD_DIR)/same.rpt \
	    || { echo "layer-compare-selftest: FAIL ($(LAYERS_NEW) against itself exited $$status)"; exit 1; }
	@$(LAYERS_PYTHON) scripts/compare_layers.py --shift met4 --layer-map $(LAYERS_MAP) \
	    $(LAYERS_NEW) $(LAYERS_BAD_DIR)/met4_moved.gds > $(LAYERS_BAD_DIR)/met4_moved.build.log 2>&1 \
	  || { tail -n 5 $(LAYERS_BAD_DIR)/met4_moved.build.log; echo "layer-compare-selftest: FAIL (no met4 copy)"; exit 1; }
	@grep '^compare_layers: moved' $(LAYERS_BAD_DIR)/met4_moved.build.log
	@$(call compare_layers,$(LAYERS_NEW),$(LAYERS_BAD_DIR)/met4_moved.gds,$(LAYERS_BAD_DIR)/met4_moved); status=$$?; \
	  grep '^compare_layers:' $(LAYERS_BAD_DIR)/met4_moved.log || tail -n 5 $(LAYERS_BAD_DIR)/met4_moved.log; \
	  [ $$status -eq 1 ] || { echo "layer-compare-selftest: FAIL (met4 copy exited $$status, not 1)"; exit 1; }; \
	  grep -Eqx 'compare_layers: FAIL, met4 changed \([0-9/ ]+\)' $(LAYERS_BAD_DIR)/met4_moved.rpt \
	    || { echo "layer-compare-selftest: FAIL (met4 copy not failed on met4 alone)"; exit 1; }; \
	  [ "$$(cut -d' ' -f1 $(LAYERS_BAD_DIR)/met4_moved.masks)" = met4 ] \
	    || { echo "layer-compare-selftest: FAIL (met4 copy changed masks: $$(cut -d' ' -f1 $(LAYERS_BAD_DIR)/met4_moved.masks | xargs))"; exit 1; }
	@echo "layer-compare-selftest: met4 copy caught"
	@echo "layer-compare-selftest: PASS"
