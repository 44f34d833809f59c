# ==============================================================================
# checks.mk   Scan shift, four-state, clock tree and counter wrap checks
# ==============================================================================

PNR_DIR       ?= build/pnr
FLOW_KIT      ?= build/kit
FLOW_SDC      ?= constraints/func.sdc
SYNTH_NETLIST ?= build/synth/fold_resolver.v
CHECKS_DIR    ?= build/checks

# A check that has no simulator fails instead of passing empty.
need_simulator = $(if $(value simulate),:,echo "$@: tools/tools.mk defines no simulate"; exit 1)

.PHONY: check-scan check-scan-selftest check-x check-x-selftest check-clocks check-clocks-selftest \
        eco1-wrap eco1-wrap-selftest

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The placed layout by default; at sign-off SCAN_LAYOUT names the routed netlist.
SCAN_STAGE    ?= $(PNR_DIR)/place.odb
SCAN_LAYOUT   ?= $(PNR_DIR)/place.def
SCAN_CHAINS   ?= $(PNR_DIR)/scan_chains.txt
SCAN_DIR      := $(CHECKS_DIR)/scan
SCAN_BAD_DIR  := $(CHECKS_DIR)/scan_selftest

scan_env = PNR=$(PNR) FLOW_KIT=$(FLOW_KIT) PDK_ROOT=$(PDK_ROOT)

check-scan: $(SCAN_STAGE)
	@$(need_simulator)
	@$(scan_env) scripts/scan_shift_sim.sh prepare $(SCAN_LAYOUT) $(SCAN_CHAINS) $(SCAN_DIR)
	@$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,1,$(SCAN_DIR)/run.log); \
	  scripts/scan_shift_sim.sh judge $$? $(SCAN_DIR)/run.log

# $(call scan_must_fail,WORK_DIR,CHAIN,FAULT) passes when CHAIN alone fails.
scan_must_fail = $(call simulate,$(1)/files.f,scan_shift_tb,1,$(1)/run.log); \
	scripts/scan_shift_sim.sh judge $$? $(1)/run.log > $(1)/judge.log \
	  && { echo "check-scan-selftest: FAIL ($(3) passed)"; exit 1; }; \
	failed=$$(sed -n 's/^scan_shift chain \([0-9]*\) length [0-9]* FAIL.*/\1/p' $(1)/judge.log); \
	[ "$$failed" = "$(2)" ] \
	  || { cat $(1)/judge.log; echo "check-scan-selftest: FAIL ($(3) failed chains '$$failed')"; exit 1; }; \
	grep '^scan_shift chain $(2) ' $(1)/judge.log; \
	echo "check-scan-selftest: $(3) caught"

# Two planted faults must each fail their own chain: chain 3 listed one flop
# short, and a copy of the netlist with the middle flop of chain 5 fed from a
# constant.
check-scan-selftest: $(SCAN_STAGE)
	@$(need_simulator)
	@mkdir -p $(SCAN_BAD_DIR)/short $(SCAN_BAD_DIR)/tied
	@awk '$$1 == "3" && !/^#/ { last = NR } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { if (i == last) continue; \
	    if (line[i] ~ /^# *3 /) { n = split(line[i], field, " "); sub(/[0-9]+$$/, field[n] - 1, line[i]) } \
	    print line[i] } }' $(SCAN_CHAINS) > $(SCAN_BAD_DIR)/short/chains.txt
	@$(scan_env) scripts/scan_shift_sim.sh prepare $(SCAN_LAYOUT) $(SCAN_BAD_DIR)/short/chains.txt $(SCAN_BAD_DIR)/short
	@$(call scan_must_fail,$(SCAN_BAD_DIR)/short,3,chain list one flop short)
	@flop=$$(awk '!/^#/ && NF == 4 && $$1 == "5" { name[$$2] = $$4; count++ } END { if (count) print name[int(count / 2)] }' $(SCAN_CHAINS)); \
	  awk -v flop="$$flop" '$$2 == flop || $$2 == "\\" flop { inside = 1 } \
	    inside && sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") { inside = 0; tied++ } { print } \
	    END { exit tied != 1 }' $(SCAN_BAD_DIR)/short/netlist.v > $(SCAN_BAD_DIR)/tied/netlist.v \
	  || { echo "check-scan-selftest: FAIL (no SCD pin of $$flop in the netlist)"; exit 1; }; \
	  echo "check-scan-selftest: SCD of $$flop tied low"
	@$(scan_env) scripts/scan_shift_sim.sh prepare $(SCAN_BAD_DIR)/tied/netlist.v $(SCAN_CHAINS) $(SCAN_BAD_DIR)/tied
	@$(call scan_must_fail,$(SCAN_BAD_DIR)/tied,5,netlist with a tied scan input)
	@echo "check-scan-selftest: PASS"

# ------------------------------------------------------------------------------
# Four-state outputs
# ------------------------------------------------------------------------------

# The RTL always, and the synthesized netlist unless XCHECK_NETLIST is empty.
# In a layout netlist scan_out shows the last flop of each chain, which need
# not have a reset, so XCHECK_NETLIST_DEFINES = XCHECK_SCAN_STITCHED drops it.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_NETLIST_DEFINES ?=
XCHECK_DIR     := $(CHECKS_DIR)/xcheck

# $(call xcheck_run,NAME,rtl or NETLIST,DEFINES)
xcheck_run = PDK_ROOT=$(PDK_ROOT) scripts/xcheck.sh list $(XCHECK_DIR)/$(1).f $(2) $(3) \
	&& { $(call simulate,$(XCHECK_DIR)/$(1).f,xcheck_tb,1,$(XCHECK_DIR)/$(1).log); \
	     scripts/xcheck.sh judge $(1) $$? $(XCHECK_DIR)/$(1).log; }

check-x: $(XCHECK_NETLIST)
	@$(need_simulator)
	@status=0; \
	$(call xcheck_run,rtl,rtl) || status=1; \
	$(if $(XCHECK_NETLIST),$(call xcheck_run,netlist,$(XCHECK_NETLIST),$(XCHECK_NETLIST_DEFINES)) || status=1;) \
	exit $$status

# The core reset is never applied, so the core outputs must show X.
check-x-selftest:
	@$(need_simulator)
	@mkdir -p $(XCHECK_DIR); \
	if ( $(call xcheck_run,no_core_reset,rtl,XCHECK_NO_CORE_RESET) ) > $(XCHECK_DIR)/no_core_reset.judge; then \
	  echo "check-x-selftest: FAIL (the design passed without a core reset)"; exit 1; fi; \
	if ! grep -q 'xcheck: s_det_tready is\|xcheck: m_res_tvalid is' $(XCHECK_DIR)/no_core_reset.judge; then \
	  cat $(XCHECK_DIR)/no_core_reset.judge; echo "check-x-selftest: FAIL (it failed for another reason)"; exit 1; fi
	@grep -m 2 'xcheck: .* is ' $(XCHECK_DIR)/no_core_reset.judge
	@echo "check-x-selftest: PASS (X outputs without a core reset)"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

CLOCKS_STAGE     ?= $(PNR_DIR)/cts.odb
CLOCKS_DB        ?= $(CLOCKS_STAGE)
CLOCKS_BAD_STAGE ?= $(PNR_DIR)/place.odb
CLOCKS_CORNERS   := slow typ fast
CLOCKS_SKEW_LIMIT ?=
CLOCKS_MEAN_LIMIT ?=
CLOCKS_PAD_LIMIT  ?=
CLOCKS_SPEF_DIR   ?=
CLOCKS_DIR       := $(CHECKS_DIR)/clocks

# $(call clock_figures,DATABASE,CORNER,LOG)
clock_figures = mkdir -p $(CLOCKS_DIR) && CHECK_CLOCKS_DB=$(1) CHECK_CLOCKS_CORNER=$(2) FLOW_KIT=$(FLOW_KIT) \
	CHECK_CLOCKS_SKEW_LIMIT=$(CLOCKS_SKEW_LIMIT) CHECK_CLOCKS_MEAN_LIMIT=$(CLOCKS_MEAN_LIMIT) \
	CHECK_CLOCKS_PAD_LIMIT=$(CLOCKS_PAD_LIMIT) CHECK_CLOCKS_SPEF_DIR=$(CLOCKS_SPEF_DIR) \
	FLOW_SDC=$(FLOW_SDC) PDK_ROOT=$(PDK_ROOT) $(PNR) -no_init -exit scripts/check_clocks.tcl > $(3) 2>&1

check-clocks: $(CLOCKS_STAGE)
	@status=0; \
	for corner in $(CLOCKS_CORNERS); do \
	  $(call clock_figures,$(CLOCKS_DB),$$corner,$(CLOCKS_DIR)/$$corner.log) || status=1; \
	  grep -E '^(check_clocks:|domain|core_clk|reg_clk|macro|spare|pads) ' $(CLOCKS_DIR)/$$corner.log \
	    || { tail -n 5 $(CLOCKS_DIR)/$$corner.log; status=1; }; \
	  grep -q "^check_clocks: PASS corner $$corner" $(CLOCKS_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status

# A database from before the clock tree must fail on both clocks.
check-clocks-selftest: $(CLOCKS_BAD_STAGE)
	@if $(call clock_figures,$(CLOCKS_BAD_STAGE),typ,$(CLOCKS_DIR)/no_tree.log); then \
	  echo "check-clocks-selftest: FAIL (a database without a tree passed)"; exit 1; fi; \
	if [ $$(grep -c 'drives [0-9]* sinks with no clock tree' $(CLOCKS_DIR)/no_tree.log) -ne 2 ]; then \
	  tail -n 5 $(CLOCKS_DIR)/no_tree.log; echo "check-clocks-selftest: FAIL (it failed for another reason)"; exit 1; fi
	@grep 'no clock tree' $(CLOCKS_DIR)/no_tree.log
	@echo "check-clocks-selftest: PASS (no tree before the clock tree stage)"

# ------------------------------------------------------------------------------
# Counter wrap
# ------------------------------------------------------------------------------

# The test presets the result counters inside the design. The sign-off bench
# may not reach into the design, and a netlist has no such names, so the test
# runs here on the release 1.1 RTL, in the simulator and in Verilator as
# sign-off builds its bench.
WRAP_SRC   ?= build/eco1/src
WRAP_DIR   ?= build/eco1/checks/wrap
WRAP_FAULT := tests/faults/counter_stops.patch
WRAP_PERIOD ?= 12.5

# $(call wrap_verilate,WORK_DIR,LOG)
wrap_verilate = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 8 --top-module counter_wrap_tb \
	--Mdir $(1)/verilator -f $(1)/files.f > $(1)/verilate.log 2>&1 \
	&& $(1)/verilator/Vcounter_wrap_tb +period_ns=$(WRAP_PERIOD) > $(2) 2>&1

# $(call wrap_runs,WORK_DIR,VERDICT)
wrap_runs = status=0; \
	$(call simulate,$(1)/files.f,counter_wrap_tb,1,$(1)/simulator.log); \
	scripts/counter_wrap.sh $(2) simulator $$? $(1)/simulator.log || status=1; \
	$(call wrap_verilate,$(1),$(1)/verilator.log); \
	scripts/counter_wrap.sh $(2) verilator $$? $(1)/verilator.log || status=1; \
	exit $$status

eco1-wrap: $(WRAP_SRC)/patched
	@$(need_simulator)
	@PDK_ROOT=$(PDK_ROOT) scripts/counter_wrap.sh list $(WRAP_DIR)/files.f $(WRAP_SRC)
	@$(call wrap_runs,$(WRAP_DIR),pass)

# A copy whose new counters stop at 0xFFFFFFFF must fail in both simulators,
# on those counters alone.
eco1-wrap-selftest: $(WRAP_SRC)/patched
	@$(need_simulator)
	@rm -rf $(WRAP_DIR)/selftest && mkdir -p $(WRAP_DIR)/selftest
	@cp -r $(WRAP_SRC)/rtl $(WRAP_SRC)/tb $(WRAP_DIR)/selftest/
	@patch -d $(WRAP_DIR)/selftest -p1 --quiet --no-backup-if-mismatch < $(WRAP_FAULT) \
	  || { echo "eco1-wrap-selftest: FAIL ($(WRAP_FAULT) does not apply)"; exit 1; }
	@PDK_ROOT=$(PDK_ROOT) scripts/counter_wrap.sh list $(WRAP_DIR)/selftest/files.f $(WRAP_DIR)/selftest
	@$(call wrap_runs,$(WRAP_DIR)/selftest,caught) \
	  || { echo "eco1-wrap-selftest: FAIL"; exit 1; }
	@echo "eco1-wrap-selftest: PASS (counters that stop at 0xFFFFFFFF caught)"
