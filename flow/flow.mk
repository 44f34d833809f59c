# ============================================================================
# flow.mk: layout stages from floorplan to GDS
# ============================================================================

# The top Makefile includes tools/tools.mk first, which defines PNR.
ifeq ($(strip $(PNR)),)
$(error PNR is not set: include tools/tools.mk before flow/flow.mk)
endif

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

FLOW_NETLIST  ?= build/synth/fold_resolver.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_KIT      ?= build/kit
FLOW_THREADS  ?= 8
FLOW_KIT_DONE ?=
PNR_HOOKS     ?=
OPENROAD      ?= openroad

PNR_DIR    ?= build/pnr
PNR_LOGS   := $(PNR_DIR)/logs
PNR_STAMPS := $(PNR_DIR)/stamps
VIEW_DIR   := $(PNR_DIR)/views

FLOW_GRADE    ?=
FLOW_PIN_SOURCE ?=
FLOW_PLACE_START ?= pdn
FLOW_SPARE_TRIAL ?=

FLOW_ENV := FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_KIT=$(FLOW_KIT) \
            FLOW_OUT=$(PNR_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
            FLOW_GRADE=$(FLOW_GRADE) FLOW_PIN_SOURCE=$(FLOW_PIN_SOURCE) FLOW_PLACE_START=$(FLOW_PLACE_START) \
            FLOW_SPARE_TRIAL=$(FLOW_SPARE_TRIAL)

kit_files = $(sort $(wildcard $(FLOW_KIT)/*.lib $(FLOW_KIT)/*.lef))
sdc_files = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

flow_common          = flow/settings.tcl $(FLOW_GRADE) $(PNR_HOOKS)
floorplan_inputs     = $(flow_common) flow/floorplan.tcl flow/scan_swap.tcl \
                       $(FLOW_NETLIST) $(sdc_files) $(kit_files) $(FLOW_PIN_SOURCE)
pdn_inputs           = $(flow_common) flow/pdn.tcl $(PNR_DIR)/floorplan.odb
spares_inputs        = $(flow_common) flow/spares.tcl $(PNR_DIR)/pdn.odb $(if $(FLOW_SPARE_TRIAL),flow/spare_density.py $(FLOW_SPARE_TRIAL))
place_inputs         = $(flow_common) flow/place.tcl flow/scan_stitch.tcl $(PNR_DIR)/$(FLOW_PLACE_START).odb \
                       $(if $(filter spares,$(FLOW_PLACE_START)),flow/spare_clocks.tcl)
cts_inputs           = $(flow_common) flow/cts.tcl flow/clock_plan.tcl $(PNR_DIR)/place.odb
route_inputs         = $(flow_common) flow/route.tcl $(PNR_DIR)/cts.odb
antenna_check_inputs = $(flow_common) flow/antenna_check.tcl $(PNR_DIR)/route.def
eco_inputs           = $(flow_common) flow/antenna_eco.tcl $(PNR_DIR)/route.odb $(PNR_DIR)/antenna_nets.txt
finish_inputs        = $(flow_common) flow/finish.tcl $(PNR_DIR)/eco.odb
view_inputs          = $(flow_common) flow/views.tcl $(PNR_DIR)/final.odb $(sdc_files)

# A level may route in two stages, global and detailed, with a database
# between them.
FLOW_ROUTE_SPLIT ?=
groute_inputs        = $(flow_common) flow/groute.tcl $(PNR_DIR)/cts.odb
ifneq ($(FLOW_ROUTE_SPLIT),)
route_inputs         = $(flow_common) flow/droute.tcl $(PNR_DIR)/groute.odb
endif

# A level may trim its spare clock branches on the routed database, in the
# eco stage after the antenna repair.
FLOW_CLOCK_TRIM ?=
ifneq ($(FLOW_CLOCK_TRIM),)
eco_inputs          += flow/clock_trim.tcl
endif

PNR_STAGES := floorplan pdn place cts route
VIEW_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on new content and not on a newer date.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

define run_stage
	@mkdir -p $(PNR_LOGS)
	@rm -f $(2)
	@echo "pnr: $(1)"
	@$(FLOW_ENV) $(3) $(PNR) -no_init -exit flow/$(1).tcl > $(PNR_LOGS)/$(4).log 2>&1 \
	  || { tail -n 30 $(PNR_LOGS)/$(4).log; echo "pnr: $(4) failed, log in $(PNR_LOGS)/$(4).log"; exit 1; }
endef

# $(call run_stage_command,SCRIPT,EXTRA_ENV,LOG) runs a stage within one recipe line.
run_stage_command = $(FLOW_ENV) $(2) $(PNR) -no_init -exit flow/$(1).tcl > $(PNR_LOGS)/$(3).log 2>&1 \
	|| { tail -n 30 $(PNR_LOGS)/$(3).log; echo "pnr: $(3) failed, log in $(PNR_LOGS)/$(3).log"; exit 1; }

.PHONY: flow-force
flow-force:

.SECONDARY: $(foreach stage,$(PNR_STAGES) spares groute antenna_check eco finish view,$(PNR_STAMPS)/$(stage).sum) \
            $(foreach stage,$(PNR_STAGES) spares groute eco final,$(PNR_DIR)/$(stage).odb) \
            $(PNR_DIR)/antenna_nets.txt

$(PNR_STAMPS)/floorplan.sum:     $(floorplan_inputs) flow-force | $(FLOW_KIT_DONE)
	$(call content_stamp,$(floorplan_inputs))

$(PNR_STAMPS)/%.sum: flow-force
	$(call content_stamp,$($*_inputs))

$(PNR_STAMPS)/pdn.sum:           $(PNR_DIR)/floorplan.odb
$(PNR_STAMPS)/spares.sum:        $(PNR_DIR)/pdn.odb $(FLOW_SPARE_TRIAL)
$(PNR_STAMPS)/place.sum:         $(PNR_DIR)/$(FLOW_PLACE_START).odb
$(PNR_STAMPS)/cts.sum:           $(PNR_DIR)/place.odb
$(PNR_STAMPS)/route.sum:         $(PNR_DIR)/cts.odb $(if $(FLOW_ROUTE_SPLIT),$(PNR_DIR)/groute.odb)
$(PNR_STAMPS)/groute.sum:        $(PNR_DIR)/cts.odb
$(PNR_STAMPS)/antenna_check.sum: $(PNR_DIR)/route.odb
$(PNR_STAMPS)/eco.sum:           $(PNR_DIR)/route.odb $(PNR_DIR)/antenna_nets.txt
$(PNR_STAMPS)/finish.sum:        $(PNR_DIR)/eco.odb
# A layout taken as it is (views-only) has its views hang on the content of
# its final database alone, so that no stage behind it is looked at.
FLOW_VIEWS_ONLY ?=
ifeq ($(FLOW_VIEWS_ONLY),)
$(PNR_STAMPS)/view.sum:          $(PNR_DIR)/final.odb
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/%.odb: $(PNR_STAMPS)/%.sum
	$(call run_stage,$*,$@,,$*)

ifneq ($(FLOW_ROUTE_SPLIT),)
$(PNR_DIR)/route.odb: $(PNR_STAMPS)/route.sum
	$(call run_stage,droute,$@,,route)

# The gate for detailed routing is the router's final overflow, after its
# own iterations, at the end of the global route stage. A level that goes on
# past it gives FLOW_OVERFLOW_ALLOWED and lists the miss.
FLOW_OVERFLOW_ALLOWED ?= 0
$(PNR_DIR)/groute.odb: $(PNR_STAMPS)/groute.sum
	$(call run_stage,groute,$@,,groute)
	@first=$$(grep -m1 -o 'first routes: [0-9]* tracks' $(PNR_LOGS)/groute.log | grep -o '[0-9]*'); \
	final=$$(grep 'exceed the adjusted capacity by' $(PNR_LOGS)/groute.log | tail -n 1 | sed 's/.* by \([0-9]*\) tracks.*/\1/'); \
	final=$${final:-0}; \
	echo "pnr: global route overflow $$first tracks at the first routes, $$final at the end"; \
	if [ -z "$$first" ]; then rm -f $@; echo "pnr: no overflow record in $(PNR_LOGS)/groute.log"; exit 1; fi; \
	if [ $$final -gt $(FLOW_OVERFLOW_ALLOWED) ]; then \
	  rm -f $@; echo "pnr: final overflow $$final is above $(FLOW_OVERFLOW_ALLOWED), no detailed routing"; exit 1; fi
endif

# The antenna check lists the nets that break a ratio in the routed DEF,
# and the eco stage puts a diode on each of them.
$(PNR_DIR)/antenna_nets.txt: $(PNR_STAMPS)/antenna_check.sum
	$(call run_stage,antenna_check,$@,,antenna_check)

# The eco layout is checked again in the same way. Its rerouted nets can
# break a ratio of their own, so a second round of the eco runs on them, and
# the layout is removed if a net still breaks a ratio after that.
ECO_CHECK_ENV  := FLOW_ANTENNA_DEF=$(PNR_DIR)/eco.def FLOW_ANTENNA_NETS=$(PNR_DIR)/eco_antenna_nets.txt
ECO_SECOND_ENV := FLOW_ANTENNA_START=eco FLOW_ANTENNA_NETS=$(PNR_DIR)/eco_antenna_nets.txt FLOW_ANTENNA_PREFIX=antenna_eco2 \
                  FLOW_ANTENNA_BUFFER_ALL=1

$(PNR_DIR)/eco.odb: $(PNR_STAMPS)/eco.sum
	$(call run_stage,antenna_eco,$@,,eco)
	$(call run_stage,antenna_check,$(PNR_DIR)/eco_antenna_nets.txt,$(ECO_CHECK_ENV),eco_antenna_check)
	@if [ -s $(PNR_DIR)/eco_antenna_nets.txt ]; then \
	  echo "pnr: eco left antenna nets, second round"; \
	  $(call run_stage_command,antenna_eco,$(ECO_SECOND_ENV),eco_second); \
	  $(call run_stage_command,antenna_check,$(ECO_CHECK_ENV),eco_second_antenna_check); \
	fi
	@if [ -s $(PNR_DIR)/eco_antenna_nets.txt ]; then \
	  rm -f $@; echo "pnr: eco left antenna nets, list in $(PNR_DIR)/eco_antenna_nets.txt"; exit 1; \
	fi
ifneq ($(FLOW_CLOCK_TRIM),)
	@echo "pnr: clock_trim"
	@$(FLOW_ENV) $(PNR) -no_init -exit flow/clock_trim.tcl > $(PNR_LOGS)/clock_trim.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_LOGS)/clock_trim.log; echo "pnr: clock_trim failed, log in $(PNR_LOGS)/clock_trim.log"; exit 1; }
	@grep '^clock trim: \(before\|after\|.* pad buffers\)' $(PNR_LOGS)/clock_trim.log
	$(call run_stage,antenna_check,$(PNR_DIR)/eco_antenna_nets.txt,$(ECO_CHECK_ENV),clock_trim_antenna_check)
	@if [ -s $(PNR_DIR)/eco_antenna_nets.txt ]; then \
	  rm -f $@; echo "pnr: the clock trim left antenna nets, list in $(PNR_DIR)/eco_antenna_nets.txt"; exit 1; \
	fi
endif

# The finish stage writes the final layout under the name final.
$(PNR_DIR)/final.odb: $(PNR_STAMPS)/finish.sum
	$(call run_stage,finish,$@,,finish)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_MODES  := func shift
VIEW_SDCS   := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/fold_resolver_$(mode).sdc)
VIEW_NAMES  := $(foreach mode,$(VIEW_MODES),$(foreach pair,$(VIEW_CORNERS),fold_resolver_$(mode)_$(word 2,$(subst :, ,$(pair)))))
VIEW_LIBS   := $(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/$(name).lib)
VIEW_CLOCKS := $(foreach name,$(VIEW_NAMES),$(VIEW_DIR)/$(name)_clocks.rpt)
VIEW_LEF    := $(VIEW_DIR)/fold_resolver.lef

view_corner = $(word 1,$(subst :, ,$(filter %:$(1),$(VIEW_CORNERS))))

$(VIEW_DIR)/fold_resolver_%.sdc: $(PNR_STAMPS)/view.sum
	$(call run_stage,views,$@,FLOW_VIEW_JOB=sdc FLOW_VIEW_MODE=$*,view_sdc_$*)

# The timing views take the SDC of their mode without set_driving_cell, which
# names the slow library and would be counted into every arc.
$(VIEW_DIR)/timing_view_%.sdc: $(VIEW_DIR)/fold_resolver_%.sdc
	@grep -v '^set_driving_cell' $< > $@

define view_lib_rule
$(VIEW_DIR)/fold_resolver_$(1)_%.lib: $(PNR_STAMPS)/view.sum $(VIEW_DIR)/timing_view_$(1).sdc
	$$(call run_stage,views,$$@,FLOW_VIEW_JOB=lib FLOW_VIEW_MODE=$(1) FLOW_VIEW_CORNER=$$(call view_corner,$$*),view_$(1)_$$*)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_lib_rule,$(mode))))

$(VIEW_LEF): $(PNR_STAMPS)/view.sum
	$(call run_stage,views,$@,FLOW_VIEW_JOB=lef,view_lef)

# Views of a layout that is already there, for one built outside these rules.
# The layout file is taken as it is and no stage behind it is remade.
views-only:
	@test -f $(PNR_DIR)/final.odb || { echo "views: no layout $(PNR_DIR)/final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -o $(PNR_DIR)/final.odb FLOW_VIEWS_ONLY=1 views

.PHONY: $(PNR_STAGES) antenna_check eco finish views views-only image pnr
$(foreach stage,$(PNR_STAGES),$(eval $(stage): $(PNR_DIR)/$(stage).odb))
antenna_check: $(PNR_DIR)/antenna_nets.txt
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.odb views
views: $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_LEF)
pnr: finish

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

IMAGE_STAGE ?= final

image: $(PNR_DIR)/$(IMAGE_STAGE).odb
	@mkdir -p $(PNR_LOGS)
	$(FLOW_ENV) FLOW_IMAGE_DEF=$(PNR_DIR)/$(IMAGE_STAGE).def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(PNR_LOGS)/image.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(PNR_DIR)/place.def

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(PNR_DIR)/place.odb
	$(FLOW_ENV) CHECK_DEF=$(CHECK_DEF) $(PNR) -no_init -exit scripts/check_floorplan.tcl

# The self-test moves one east result pin onto the west edge of a copy of
# the placed DEF and expects the check to fail on it.
SELFTEST_DIR := $(PNR_DIR)/selftest

check-floorplan-selftest: $(PNR_DIR)/place.odb
	@mkdir -p $(SELFTEST_DIR)
	@awk 'BEGIN { moved = 0 } \
	  /^ *- m_res_tvalid / { inside = 1 } \
	  inside && /PLACED|FIXED/ && !moved { sub(/\( *-?[0-9]+ /, "( 0 "); moved = 1; inside = 0 } \
	  { print } \
	  END { if (!moved) exit 1 }' $(PNR_DIR)/place.def > $(SELFTEST_DIR)/pin_on_west.def
	@if $(FLOW_ENV) CHECK_DEF=$(SELFTEST_DIR)/pin_on_west.def $(PNR) -no_init -exit scripts/check_floorplan.tcl \
	    > $(SELFTEST_DIR)/pin_on_west.log 2>&1; then \
	  echo "check-floorplan-selftest: FAIL (a pin on the wrong edge passed)"; exit 1; \
	elif grep -q "^FAIL *pins" $(SELFTEST_DIR)/pin_on_west.log; then \
	  echo "check-floorplan-selftest: PASS (the moved pin was caught)"; \
	else \
	  tail -n 20 $(SELFTEST_DIR)/pin_on_west.log; \
	  echo "check-floorplan-selftest: FAIL (the check failed for another reason)"; exit 1; \
	fi
