# ==============================================================================
# spares.mk   Spare cell check of the release 1.4 and 1.6 layouts
# ==============================================================================

FLOW_KIT        ?= build/kit
SPARE_DB        ?= build/fold_resolver_100mhz_spare/pnr/final.odb
SPARE_SYNTH     ?= build/fold_resolver_100mhz_lp/synth/fold_resolver.v
SPARE_HALO      ?= 2.0
SPARE_TIE_HIGH  ?= nand2_1 inv_2
SPARE_RECORD    ?= $(dir $(SPARE_DB))spares.rpt
SPARE_CHECK_DIR ?= build/fold_resolver_100mhz_spare/checks/spares
SPARE_LIST      ?= $(SPARE_CHECK_DIR)/spare_list.txt
SPARE_USED      ?=
SPARE_BAD_DIR   ?= $(SPARE_CHECK_DIR)_selftest

# Most logic cells nearest one group, judged only where set (650 for
# release 1.6). Release 1.4 was laid out without this limit.
SPARE_DENSITY_MOST ?=
SPARE_FAULTS        = no_group output_tied $(if $(SPARE_DENSITY_MOST),dense_group)

need_pnr = $(if $(PNR),:,echo "$@: tools/tools.mk defines no PNR"; exit 1)

# $(call spare_check,DATABASE,LOG,LIST) with LIST empty for no spare list
spare_check = mkdir -p $(dir $(2)) && SPARE_DB=$(1) SPARE_LIST=$(3) SPARE_SYNTH=$(SPARE_SYNTH) \
	SPARE_HALO=$(SPARE_HALO) SPARE_TIE_HIGH="$(SPARE_TIE_HIGH)" SPARE_RECORD=$(SPARE_RECORD) SPARE_USED=$(SPARE_USED) \
	SPARE_DENSITY_MOST=$(SPARE_DENSITY_MOST) FLOW_KIT=$(FLOW_KIT) PDK_ROOT=$(PDK_ROOT) \
	$(PNR) -no_init -exit scripts/check_spares.tcl > $(2) 2>&1

.PHONY: spare-check spare-check-selftest

spare-check: $(SPARE_DB)
	@$(need_pnr)
	@$(call spare_check,$(SPARE_DB),$(SPARE_CHECK_DIR)/check.log,$(SPARE_LIST)); status=$$?; \
	  grep -E '^(FAIL|summary|check_spares:)' $(SPARE_CHECK_DIR)/check.log || tail -n 5 $(SPARE_CHECK_DIR)/check.log; \
	  grep -q '^check_spares: PASS' $(SPARE_CHECK_DIR)/check.log && [ $$status -eq 0 ]

# Each faulty copy must fail on the items that its .expect file names, with
# the named text in a FAIL line, and on no other item that passes on the
# checked database itself.
spare_caught = log=$(SPARE_BAD_DIR)/$$fault.log; \
	[ -s $(SPARE_BAD_DIR)/$$fault.expect ] || { echo "spare-check-selftest: FAIL (no expectations for $$fault)"; exit 1; }; \
	if $(call spare_check,$(SPARE_BAD_DIR)/$$fault.odb,$$log,); then \
	  echo "spare-check-selftest: FAIL ($$fault copy passed)"; exit 1; fi; \
	while read -r item text; do \
	  if grep -q "^FAIL $$item " $(SPARE_BAD_DIR)/good.log; then \
	    echo "spare-check-selftest: FAIL ($$item already fails on $(SPARE_DB))"; exit 1; fi; \
	  grep "^FAIL $$item " $$log | grep -F "$$text" \
	    || { grep '^FAIL' $$log | head -n 20; echo "spare-check-selftest: FAIL ($$fault copy: no $$item failure with '$$text')"; exit 1; }; \
	done < $(SPARE_BAD_DIR)/$$fault.expect; \
	for item in $$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $$log | sort -u); do \
	  cut -d' ' -f1 $(SPARE_BAD_DIR)/$$fault.expect | grep -qx $$item \
	    || grep -q "^FAIL $$item " $(SPARE_BAD_DIR)/good.log \
	    || { grep "^FAIL $$item " $$log | head -n 5; echo "spare-check-selftest: FAIL ($$fault copy also fails $$item)"; exit 1; }; \
	done; \
	echo "spare-check-selftest: $$fault caught"

spare-check-selftest: $(SPARE_DB)
	@$(need_pnr)
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@$(call spare_check,$(SPARE_DB),$(SPARE_BAD_DIR)/good.log,); \
	  grep -q '^check_spares: ' $(SPARE_BAD_DIR)/good.log \
	    || { tail -n 5 $(SPARE_BAD_DIR)/good.log; echo "spare-check-selftest: FAIL (no verdict on $(SPARE_DB))"; exit 1; }
	@for fault in $(SPARE_FAULTS); do \
	  SPARE_DB=$(SPARE_DB) SPARE_FAULT=$$fault SPARE_BAD_DIR=$(SPARE_BAD_DIR) SPARE_DENSITY_MOST=$(SPARE_DENSITY_MOST) \
	  FLOW_KIT=$(FLOW_KIT) PDK_ROOT=$(PDK_ROOT) \
	    $(PNR) -no_init -exit scripts/spares_selftest.tcl > $(SPARE_BAD_DIR)/$$fault.build.log 2>&1 \
	    || { tail -n 5 $(SPARE_BAD_DIR)/$$fault.build.log; echo "spare-check-selftest: FAIL (no $$fault copy)"; exit 1; }; \
	  grep '^spare fault:' $(SPARE_BAD_DIR)/$$fault.build.log; \
	  $(spare_caught); \
	done
	@echo "spare-check-selftest: PASS"

# A record of used spares with one spare left out must fail: that spare's
# inputs are off their tie or its output drives logic.
SPARE_USED_BAD_DIR ?= $(SPARE_CHECK_DIR)_used_selftest

.PHONY: spare-used-selftest
spare-used-selftest: $(SPARE_DB)
	@$(need_pnr)
	@[ -s "$(SPARE_USED)" ] || { echo "spare-used-selftest: FAIL (no record of used spares given)"; exit 1; }
	@rm -rf $(SPARE_USED_BAD_DIR) && mkdir -p $(SPARE_USED_BAD_DIR)
	@left=$$(grep -v '^#' $(SPARE_USED) | awk 'NF { print $$1; exit }'); \
	  grep -v "^$$left " $(SPARE_USED) > $(SPARE_USED_BAD_DIR)/used.txt; \
	  if $(MAKE) --no-print-directory spare-check SPARE_USED=$(SPARE_USED_BAD_DIR)/used.txt \
	       SPARE_CHECK_DIR=$(SPARE_USED_BAD_DIR) SPARE_LIST= > $(SPARE_USED_BAD_DIR)/make.log 2>&1; then \
	    echo "spare-used-selftest: FAIL (a record without $$left passed)"; exit 1; fi; \
	  grep -E "^FAIL (ties|outputs|scan_chain) " $(SPARE_USED_BAD_DIR)/check.log | grep -F "$$left" | head -n 2 \
	    || { grep '^FAIL' $(SPARE_USED_BAD_DIR)/check.log | head; echo "spare-used-selftest: FAIL (no failure names $$left)"; exit 1; }; \
	  echo "spare-used-selftest: PASS ($$left left out of the record is caught)"
