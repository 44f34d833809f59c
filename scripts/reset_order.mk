# ==============================================================================
# reset_order.mk   Register port across skewed reset releases
# ==============================================================================

# The test forces a net inside the design, which the sign-off bench may not
# do, so it runs here on a patched copy that holds rtl/ with its files.f.
RESET_ORDER_ROOT        ?=
RESET_ORDER_FAULTY_ROOT ?=
RESET_ORDER_DIR         ?= $(CHECKS_DIR)/reset_order
RESET_ORDER_BENCH       := tests/reset_order_tb.sv
RESET_ORDER_CELLS        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: check-reset-order check-reset-order-selftest

# $(call reset_order_list,ROOT,LIST)
reset_order_list = test -n "$(1)" || { echo "$@: no patched copy given"; exit 1; }; \
	sources=$$(sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *|$(1)/|' $(1)/rtl/files.f) \
	  || { echo "$@: no $(1)/rtl/files.f"; exit 1; }; \
	for source in $$sources $(RESET_ORDER_BENCH) $(RESET_ORDER_CELLS)/primitives.v \
	              $(RESET_ORDER_CELLS)/sky130_fd_sc_hd.v; do \
	  test -f $$source || { echo "$@: missing source $$source"; exit 1; }; \
	done; \
	mkdir -p $(dir $(2)) && { \
	  echo "+define+FUNCTIONAL"; \
	  echo "+define+UNIT_DELAY=\#1"; \
	  echo "-v $(RESET_ORDER_CELLS)/primitives.v"; \
	  echo "-v $(RESET_ORDER_CELLS)/sky130_fd_sc_hd.v"; \
	  for model in tb/models/*.v; do echo "-v $$model"; done; \
	  echo "$$sources"; \
	  echo "$(RESET_ORDER_BENCH)"; } > $(2)

# $(call reset_order_run,ROOT,WORK_DIR) leaves the exit status in status
reset_order_run = $(call reset_order_list,$(1),$(2)/files.f); \
	$(call simulate,$(2)/files.f,reset_order_tb,1,$(2)/run.log); status=$$?; \
	grep -E '^RESET ORDER|^case ' $(2)/run.log

check-reset-order:
	@$(need_simulator)
	@$(call reset_order_run,$(RESET_ORDER_ROOT),$(RESET_ORDER_DIR)); \
	if [ $$status -ne 0 ] || ! grep -qx 'RESET ORDER PASS' $(RESET_ORDER_DIR)/run.log \
	   || grep -q '^RESET ORDER FAIL' $(RESET_ORDER_DIR)/run.log; then \
	  echo "check-reset-order: FAIL (simulator exit $$status, log in $(RESET_ORDER_DIR)/run.log)"; exit 1; fi
	@echo "check-reset-order: PASS"

# Release 1.5 hangs when the register reset leaves one edge ahead of the
# core reset, so case (a) must fail there on the missing cfg_ack.
check-reset-order-selftest:
	@$(need_simulator)
	@$(call reset_order_run,$(RESET_ORDER_FAULTY_ROOT),$(RESET_ORDER_DIR)/selftest); \
	if [ $$status -eq 0 ] || grep -qx 'RESET ORDER PASS' $(RESET_ORDER_DIR)/selftest/run.log; then \
	  echo "check-reset-order-selftest: FAIL (the faulty copy passed)"; exit 1; fi; \
	if ! grep -q '^RESET ORDER FAIL (a) .*no cfg_ack in' $(RESET_ORDER_DIR)/selftest/run.log; then \
	  echo "check-reset-order-selftest: FAIL (case (a) did not hang, log in $(RESET_ORDER_DIR)/selftest/run.log)"; exit 1; fi
	@echo "check-reset-order-selftest: PASS (the port of the faulty copy hangs in case (a))"
