# ==============================================================================
# activity.mk   Clock activity survey of the workload
# ==============================================================================

ACTIVITY_SRC    ?= $(ECO1_SRC)
ACTIVITY_LIST   ?= tests/activity/survey.txt
ACTIVITY_DIR    ?= build/activity/survey
ACTIVITY_RECORD ?= runs/019_activity_survey.txt
ACTIVITY_SCRIPT := scripts/activity_monitor.py

.PHONY: activity-survey activity-selftest lp-activity-selftest

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

activity_models := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# $(call activity_files,WORK_DIR,SRC) writes the file list of the bench and monitor.
activity_files = sources=$$(sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^ *|$(2)/|' $(2)/rtl/files.f) \
	  || { echo "activity: no $(2)/rtl/files.f"; exit 1; }; \
	{ echo "+define+FUNCTIONAL"; \
	  echo "+define+UNIT_DELAY=\#1"; \
	  echo "-v $(activity_models)/primitives.v"; \
	  echo "-v $(activity_models)/sky130_fd_sc_hd.v"; \
	  for model in $(2)/tb/models/*.v; do echo "-v $$model"; done; \
	  echo "$$sources"; \
	  echo "$(2)/tb/stream_checker.sv"; \
	  echo "$(2)/tb/register_checker.sv"; \
	  echo "$(2)/tb/fold_resolver_tb.sv"; \
	  echo "$(1)/activity_monitor.sv"; } > $(1)/files.f

# The monitor is a second top-level module, so no --top-module is given and
# MULTITOP is expected. Any warning on the monitor fails the build, because a
# sample wider than one bit (WIDTHTRUNC) names the wrong signal.
# $(call activity_build,LIST,WORK_DIR[,SRC]), SRC defaulting to $(ACTIVITY_SRC)
activity_build = rm -rf $(2) && mkdir -p $(2) \
	&& python3 $(ACTIVITY_SCRIPT) monitor $(1) $(2)/activity_monitor.sv \
	&& { $(call activity_files,$(2),$(or $(3),$(ACTIVITY_SRC))); } \
	&& { verilator --binary --timing -Wno-fatal -Wno-MULTITOP --timescale 1ns/1ps -j 8 --prefix Vactivity \
	       --Mdir $(2)/verilator -f $(2)/files.f > $(2)/verilate.log 2>&1 \
	     || { grep -m 5 '%Error' $(2)/verilate.log; echo "activity: build failed, log in $(2)/verilate.log"; exit 1; }; } \
	&& { ! grep -A 1 '^%Warning.*activity_monitor\.sv' $(2)/verilate.log \
	     || { echo "activity: warnings on the monitor, log in $(2)/verilate.log"; exit 1; }; }

# $(call activity_run,WORK_DIR)
activity_run = { time -p $(1)/verilator/Vactivity +test=workload +period_ns=10 > $(1)/run.log 2>&1; } 2> $(1)/time.log \
	|| { tail -n 5 $(1)/run.log; echo "activity: the run failed, log in $(1)/run.log"; exit 1; }

activity-survey: $(ACTIVITY_SRC)/patched
	@$(call activity_build,$(ACTIVITY_LIST),$(ACTIVITY_DIR))
	@$(call activity_run,$(ACTIVITY_DIR))
	@python3 $(ACTIVITY_SCRIPT) report $(ACTIVITY_LIST) $(ACTIVITY_DIR)/run.log $(ACTIVITY_DIR)/report.txt \
	  --target $@ || { echo "activity-survey: FAIL (no report, or a gate limit broken in $(ACTIVITY_DIR)/report.txt)"; exit 1; }
	@cp $(ACTIVITY_DIR)/report.txt $(ACTIVITY_RECORD)
	@grep -E '^(FIGURE|BENCH)' $(ACTIVITY_DIR)/run.log
	@sed -n '/^Banks meeting the rule:/p; /^  Sum /p; /^Gate limits:/p' $(ACTIVITY_DIR)/report.txt
	@echo "activity-survey: PASS (run $$(sed -n 's/^real //p' $(ACTIVITY_DIR)/time.log) s, report in $(ACTIVITY_RECORD))"

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

ACTIVITY_BAD_DIR := build/activity/selftest

# Each planted fault must stop the flow: a list line without its expression
# (generator), a list naming a missing signal and one sampling a bus (build),
# and run logs that lack a bank line or end in BENCH FAIL (report). The logs
# are cut from the survey run, which must exist.
activity-selftest: $(ACTIVITY_SRC)/patched
	@test -f $(ACTIVITY_DIR)/run.log \
	  || { echo "activity-selftest: FAIL (no $(ACTIVITY_DIR)/run.log, run activity-survey first)"; exit 1; }
	@rm -rf $(ACTIVITY_BAD_DIR) && mkdir -p $(ACTIVITY_BAD_DIR)
	@sed 's/^\(bank  word .*\)  fold_resolver_tb.dut.u_list_writer.accept$$/\1/' $(ACTIVITY_LIST) \
	  > $(ACTIVITY_BAD_DIR)/short_line.txt
	@if python3 $(ACTIVITY_SCRIPT) monitor $(ACTIVITY_BAD_DIR)/short_line.txt $(ACTIVITY_BAD_DIR)/short_line.sv \
	    2> $(ACTIVITY_BAD_DIR)/short_line.log; then \
	  echo "activity-selftest: FAIL (a line without expression was taken)"; exit 1; fi
	@cat $(ACTIVITY_BAD_DIR)/short_line.log
	@sed 's/u_list_writer\.accept$$/u_list_writer.accepted/' $(ACTIVITY_LIST) > $(ACTIVITY_BAD_DIR)/missing_signal.txt
	@if ( $(call activity_build,$(ACTIVITY_BAD_DIR)/missing_signal.txt,$(ACTIVITY_BAD_DIR)/missing_signal) ) \
	    > $(ACTIVITY_BAD_DIR)/missing_signal.log; then \
	  echo "activity-selftest: FAIL (a list with a missing signal was built)"; exit 1; fi
	@cat $(ACTIVITY_BAD_DIR)/missing_signal.log
	@grep -q "accepted" $(ACTIVITY_BAD_DIR)/missing_signal/verilate.log \
	  || { echo "activity-selftest: FAIL (the build failed for another reason)"; exit 1; }
	@sed 's/!fold_resolver_tb\.dut\.u_header_a\.csb1$$/fold_resolver_tb.dut.u_header_a.addr1/' $(ACTIVITY_LIST) \
	  > $(ACTIVITY_BAD_DIR)/bus.txt
	@if ( $(call activity_build,$(ACTIVITY_BAD_DIR)/bus.txt,$(ACTIVITY_BAD_DIR)/bus) ) \
	    > $(ACTIVITY_BAD_DIR)/bus.log; then \
	  echo "activity-selftest: FAIL (a list sampling a bus was built)"; exit 1; fi
	@grep -m 1 WIDTH $(ACTIVITY_BAD_DIR)/bus.log \
	  || { cat $(ACTIVITY_BAD_DIR)/bus.log; echo "activity-selftest: FAIL (the build failed for another reason)"; exit 1; }
	@tail -n 1 $(ACTIVITY_BAD_DIR)/bus.log
	@grep -v '^ACTIVITY bank u_phase_compensator output ' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_BAD_DIR)/no_line.log
	@sed 's/^BENCH PASS$$/BENCH FAIL (1 errors)/' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_BAD_DIR)/bench_fail.log
	@for log in no_line bench_fail; do \
	  if python3 $(ACTIVITY_SCRIPT) report $(ACTIVITY_LIST) $(ACTIVITY_BAD_DIR)/$$log.log \
	      $(ACTIVITY_BAD_DIR)/$$log.txt --target $@ 2> $(ACTIVITY_BAD_DIR)/$$log.report.log; then \
	    echo "activity-selftest: FAIL (a report was written from $$log.log)"; exit 1; fi; \
	  cat $(ACTIVITY_BAD_DIR)/$$log.report.log; \
	done
	@echo "activity-selftest: PASS (bad line, missing signal, bus, missing line and failed bench all stopped)"

# ------------------------------------------------------------------------------
# Gate limit self-test
# ------------------------------------------------------------------------------

ACTIVITY_LP_LIST  := tests/activity/gates_lp.txt
ACTIVITY_LP_FAULT := tests/faults/gate_wide_open.patch
ACTIVITY_LP_BAD    = $(LP_CHECKS)/activity_selftest
ACTIVITY_LP_NAMED := u_phase_compensator u_product_gate,u_snapshot2 u_port1_gate,

# The release 1.3 copy with the product gate and snapshot 2's port 1 gate tied
# open still passes the bench, so only the limit check can stop it. It must
# name exactly those two gates.
lp-activity-selftest:
	@$(MAKE) --no-print-directory lp-src
	@rm -rf $(ACTIVITY_LP_BAD) && mkdir -p $(ACTIVITY_LP_BAD)/src
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(ACTIVITY_LP_BAD)/src/
	@patch -d $(ACTIVITY_LP_BAD)/src -p1 --quiet --no-backup-if-mismatch < $(ACTIVITY_LP_FAULT) \
	  || { echo "$@: FAIL ($(ACTIVITY_LP_FAULT) does not apply)"; exit 1; }
	@$(call activity_build,$(ACTIVITY_LP_LIST),$(ACTIVITY_LP_BAD)/run,$(ACTIVITY_LP_BAD)/src)
	@$(call activity_run,$(ACTIVITY_LP_BAD)/run)
	@if python3 $(ACTIVITY_SCRIPT) report $(ACTIVITY_LP_LIST) $(ACTIVITY_LP_BAD)/run/run.log \
	    $(ACTIVITY_LP_BAD)/run/report.txt --target $@ 2> $(ACTIVITY_LP_BAD)/limits.log; then \
	  echo "$@: FAIL (the copy with two gates tied open met every limit)"; exit 1; fi
	@cat $(ACTIVITY_LP_BAD)/limits.log
	@named=$$(sed -n 's/^activity: limit broken at \([^:]*\):.*/\1/p' $(ACTIVITY_LP_BAD)/limits.log | sort | tr '\n' ','); \
	test "$$named" = "$(ACTIVITY_LP_NAMED)" \
	  || { echo "$@: FAIL (limits broken at '$$named', expected '$(ACTIVITY_LP_NAMED)')"; exit 1; }
	@echo "$@: PASS (product gate and snapshot 2 port 1 gate tied open, both caught, no other gate named)"
