# ==============================================================================
# Makefile: build of the fold resolver block
# ==============================================================================

.DEFAULT_GOAL := all
SHELL := /bin/bash

TOP      := fold_resolver
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

STAMPS   := build/stamps
KIT_DIR  := build/kit
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

RTL_FILES := $(shell sed -e 's|//.*||' rtl/files.f 2>/dev/null)
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBERTY := $(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
                 $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

EQ_DIR := build/equivalence

include tools/tools.mk

FLOW_KIT_DONE := $(STAMPS)/kit.done
include flow/flow.mk
include scripts/checks.mk
include scripts/mutant_proof/mutant_proof.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a newer date alone.
# The new checksums go to a file named by the shell's process number, since CI builds levels side by side.
define input_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: stamp-force
stamp-force:

# ------------------------------------------------------------------------------
# Approved kit
# ------------------------------------------------------------------------------

KIT_SOURCES := $(wildcard $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__, \
                 ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)) \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
               $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_8_TT_1p8V_25C.lib) \
               $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*_8.lef)
kit_inputs := scripts/approved_cells.tcl $(KIT_SOURCES)

$(STAMPS)/kit.sum: stamp-force
	$(call input_stamp,$(kit_inputs))

$(STAMPS)/kit.done: $(STAMPS)/kit.sum
	@echo "kit: approved cell view in $(KIT_DIR)"
	@rm -rf $(KIT_DIR)
	@tclsh scripts/approved_cells.tcl $(KIT_DIR)
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth_inputs = rtl/files.f $(RTL_FILES) $(SDC_FILES) $(SYNTH_FILES) $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/synth.sum: $(STAMPS)/kit.done stamp-force
	$(call input_stamp,$(synth_inputs))

# The unit pass keeps every module, so its counts stand beside the flat netlist and differ from it slightly.
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@echo "synthesis: $(TOP)"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/logs
	@$(call synthesize,flat,$(SYNTH_DIR),constraints/func.sdc,$(SYNTH_DIR)/logs/flat.log)
	@$(call synthesize,units,$(SYNTH_DIR)/units,constraints/func.sdc,$(SYNTH_DIR)/logs/units.log)
	@cp $(SYNTH_DIR)/units/cells_by_unit.txt $(SYNTH_DIR)/cells_by_unit.txt
	@echo "flat netlist: $$(grep -c '^ *sky130_fd_sc_hd__' $@) standard cells" >> $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equivalence_inputs = $(SYNTH_NETLIST) rtl/files.f $(RTL_FILES) $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY)

$(STAMPS)/equivalence.sum: $(SYNTH_NETLIST) stamp-force
	$(call input_stamp,$(equivalence_inputs))

$(STAMPS)/equivalence.done: $(STAMPS)/equivalence.sum
	@echo "equivalence: synthesized netlist against the RTL"
	@$(call eq_reference,$(EQ_DIR)/reference/$(TOP).v,,$(EQ_DIR)/reference/$(TOP).log)
	@$(call eq_run,synth,$(EQ_DIR)/synth,$(SYNTH_NETLIST),$(EQ_DIR)/reference/$(TOP).v,$(SYNTH_DIR)/stages)
	@touch $@

# A layout after scan stitching, compared with scan_en held at 0 and without scan_out.
SCAN_DEF     ?= $(PNR_DIR)/place.def
SCAN_NETLIST := $(EQ_DIR)/scan_netlist/$(TOP).v

.PHONY: equivalence-scan
equivalence-scan: $(SYNTH_NETLIST)
	@test -f $(SCAN_DEF) || { echo "equivalence: no layout $(SCAN_DEF)"; exit 1; }
	@echo "equivalence: $(SCAN_DEF) against the RTL"
	@$(call layout_netlist,$(SCAN_DEF),$(SCAN_NETLIST),$(EQ_DIR)/scan_netlist/convert.log)
	@$(call eq_reference,$(EQ_DIR)/reference_scan/$(TOP).v,--remove-port scan_out,$(EQ_DIR)/reference_scan/$(TOP).log)
	@$(call eq_run,scan,$(EQ_DIR)/scan,$(SCAN_NETLIST),$(EQ_DIR)/reference_scan/$(TOP).v,$(SYNTH_DIR)/stages)

# ------------------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------------------

CHECK_CELLS_FILES = $(SYNTH_NETLIST) $(wildcard $(PNR_DIR)/*.def $(PNR_DIR)/$(TOP).v)

.PHONY: check-cells check-cells-selftest
check-cells: $(SYNTH_NETLIST)
	@status=0; for file in $(CHECK_CELLS_FILES); do \
	  printf '%-40s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; exit $$status

# The case netlist holds one nand4_1, so the count must say 1 and fail; a missing file must fail too.
check-cells-selftest: $(STAMPS)/kit.done
	@output=$$(tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt tests/cases/excluded_cell_netlist.v 2>/dev/null); \
	status=$$?; \
	if [ $$status -eq 0 ] || [ "$$output" != "excluded_cells 1" ]; then \
	  echo "check-cells-selftest: FAIL (exit $$status, '$$output' for a netlist with one excluded cell)"; exit 1; fi; \
	echo "check-cells-selftest: excluded cell caught (exit $$status, '$$output')"; \
	if tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt tests/cases/missing_netlist.v > /dev/null 2>&1; then \
	  echo "check-cells-selftest: FAIL (a missing netlist passed)"; exit 1; fi; \
	echo "check-cells-selftest: missing netlist refused"; \
	echo "check-cells-selftest: PASS"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all kit synth equivalence clean
kit: $(STAMPS)/kit.done
synth: $(SYNTH_NETLIST)
equivalence: $(STAMPS)/equivalence.done

all: kit synth equivalence pnr
	@$(MAKE) --no-print-directory check-cells

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Release 1.1 ECO: patched sources, synthesis and equivalence
# ------------------------------------------------------------------------------

# The locked RTL and testbench are copied and patched under build/, so that the
# release 1.0 database still rebuilds from the files as they stand.
ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
ECO1_RTL      := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/$(TOP).v
ECO1_EQ_DIR   := $(ECO1_DIR)/equivalence
locked_sources = $(sort $(wildcard rtl/* tb/*.sv tb/runs.txt tb/models/*))

$(STAMPS)/eco1_src.sum: stamp-force
	$(call input_stamp,$(locked_sources) $(ECO1_PATCHES))

$(ECO1_SRC)/patched: $(STAMPS)/eco1_src.sum
	@echo "eco1: patched copy of the RTL and testbench in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tb
	@cp -r rtl $(ECO1_SRC)/
	@cp -r tb/*.sv tb/runs.txt tb/models $(ECO1_SRC)/tb/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch \
	    || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The release RTL is built again to write its operator choices, and must give
# the release netlist byte for byte. The patched copy is then built with those
# choices, so that the netlist outside the patch keeps its adders and products.
ECO1_REFERENCE := $(ECO1_DIR)/synth_reference
ECO1_CHOICES   := $(ECO1_REFERENCE)/choices.txt

$(STAMPS)/eco1_reference.sum: $(SYNTH_NETLIST) stamp-force
	$(call input_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_FILES) $(synth_inputs))

$(ECO1_CHOICES): $(STAMPS)/eco1_reference.sum
	@echo "synthesis: release 1.0 RTL again, for its operator choices"
	@rm -rf $(ECO1_REFERENCE) && mkdir -p $(ECO1_REFERENCE)
	@$(call synthesize_like,,$@.new,flat,$(ECO1_REFERENCE),constraints/func.sdc,$(ECO1_REFERENCE)/synth.log,$(RTL_FILES))
	@cmp -s $(ECO1_REFERENCE)/$(TOP).v $(SYNTH_NETLIST) \
	  || { echo "synthesis: the reference build differs from $(SYNTH_NETLIST)"; exit 1; }
	@mv $@.new $@

eco1_synth_inputs = $(STAMPS)/eco1_src.sum $(ECO1_CHOICES) $(SDC_FILES) $(ECO_SYNTH_FILES) \
                    $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/eco1_synth.sum: $(ECO1_SRC)/patched $(ECO1_CHOICES) stamp-force
	$(call input_stamp,$(eco1_synth_inputs))

$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sum
	@echo "synthesis: $(TOP) with the release 1.1 patch"
	@rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH)/logs
	@$(call synthesize_like,$(ECO1_CHOICES),$(ECO1_SYNTH)/choices.txt,flat,$(ECO1_SYNTH),constraints/func.sdc,$(ECO1_SYNTH)/logs/flat.log,$(ECO1_RTL))
	@grep -h 'FLOW-063' $(ECO1_SYNTH)/logs/flat.log | cut -c1-120
	@echo "flat netlist: $$(grep -c '^ *sky130_fd_sc_hd__' $@) standard cells"
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

$(STAMPS)/eco1_equivalence.sum: $(ECO1_NETLIST) stamp-force
	$(call input_stamp,$(ECO1_NETLIST) $(STAMPS)/eco1_src.sum $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY))

$(STAMPS)/eco1_equivalence.done: $(STAMPS)/eco1_equivalence.sum
	@echo "equivalence: release 1.1 netlist against the patched RTL"
	@$(call eq_reference,$(ECO1_EQ_DIR)/reference/$(TOP).v,,$(ECO1_EQ_DIR)/reference/$(TOP).log,$(ECO1_RTL))
	@$(call eq_run,synth,$(ECO1_EQ_DIR)/synth,$(ECO1_NETLIST),$(ECO1_EQ_DIR)/reference/$(TOP).v,$(ECO1_SYNTH)/stages)
	@touch $@

.PHONY: eco1-src eco1-synth eco1-equivalence
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_NETLIST)
eco1-equivalence: $(STAMPS)/eco1_equivalence.done

# A recursive call that names the ECO folder as PNR_DIR, such as its views,
# takes the release stage rules for that folder and leaves these out.
ECO1_PNR := $(ECO1_DIR)/pnr
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO1_PNR)))
include flow/eco1.mk
endif

# ------------------------------------------------------------------------------
# Release 1.1 ECO: own checks of the layout
# ------------------------------------------------------------------------------

ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_NETLISTS = $(ECO1_NETLIST) $(ECO1_PNR)/$(TOP).v $(ECO1_PNR)/final.def

# Scan shift through every chain, clock trees at three corners, floorplan,
# four-state outputs of the patched RTL and ECO netlist, and excluded cells.
# Pictures of the ECO layout: the whole die, and the register file's
# neighbourhood with the added cells highlighted. The small copies are the
# pictures in runs/ and the README.
.PHONY: eco1-image
eco1-image: $(ECO1_PNR)/final.odb
	@$(FLOW_ENV) FLOW_IMAGE_DEF=$(ECO1_PNR)/final.def FLOW_IMAGE_PNG=$(ECO1_PNR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(ECO1_LOGS)/image.log 2>&1
	@$(FLOW_ENV) FLOW_IMAGE_DEF=$(ECO1_PNR)/final.def FLOW_IMAGE_PNG=$(ECO1_PNR)/added_cells.png \
	  FLOW_IMAGE_HIGHLIGHT=$(ECO1_PNR)/eco1_added.txt FLOW_IMAGE_AREA="1200 560 1800 860" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit flow/image.tcl > $(ECO1_LOGS)/image_added.log 2>&1 < /dev/null
	@convert $(ECO1_PNR)/final.png -resize 900x -colors 256 PNG8:$(ECO1_PNR)/layout_small.png
	@convert $(ECO1_PNR)/added_cells.png -resize 900x -colors 256 PNG8:$(ECO1_PNR)/added_cells_small.png
	@ls $(ECO1_PNR)/*.png

.PHONY: eco1-checks
eco1-checks: $(ECO1_PNR)/final.odb $(ECO1_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-scan CHECKS_DIR=$(ECO1_CHECKS) SCAN_STAGE=$(ECO1_PNR)/final.odb \
	  SCAN_LAYOUT=$(ECO1_PNR)/$(TOP).v SCAN_CHAINS=$(ECO1_PNR)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory check-clocks CHECKS_DIR=$(ECO1_CHECKS) CLOCKS_STAGE=$(ECO1_PNR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO1_PNR)/final.def \
	  CHECK_CHAINS=$(ECO1_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(ECO1_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(ECO1_CHECKS) \
	  XCHECK_NETLIST=$(ECO1_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(ECO1_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(ECO1_CHECKS)/layout \
	  XCHECK_NETLIST=$(ECO1_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(ECO1_NETLISTS); do \
	  printf '%-40s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco1-checks: FAIL"; exit 1; fi; \
	echo "eco1-checks: PASS"

# ------------------------------------------------------------------------------
# Release 1.2: the 100 MHz grade
# ------------------------------------------------------------------------------

# The grade is the release 1.1 function, synthesized afresh from the patched
# copy with the release's settings and laid out whole in its own folder, on
# the release outline, pins and macro places.
GRADE          := fold_resolver_100mhz
GRADE_DIR      := build/$(GRADE)
GRADE_SDC      := constraints/func_100mhz.sdc
GRADE_SETTINGS := flow/grade_100mhz.tcl
GRADE_SYNTH    := $(GRADE_DIR)/synth
GRADE_NETLIST  := $(GRADE_SYNTH)/$(TOP).v
GRADE_EQ_DIR   := $(GRADE_DIR)/equivalence
GRADE_PNR      := $(GRADE_DIR)/pnr
GRADE_CHECKS   := $(GRADE_DIR)/checks

grade_synth_inputs = $(STAMPS)/eco1_src.sum $(SDC_FILES) $(GRADE_SDC) $(ECO_SYNTH_FILES) \
                     $(wildcard $(KIT_DIR)/*.lib $(KIT_DIR)/*.lef)

$(STAMPS)/grade_synth.sum: $(ECO1_SRC)/patched stamp-force
	$(call input_stamp,$(grade_synth_inputs))

$(GRADE_NETLIST): $(STAMPS)/grade_synth.sum
	@echo "synthesis: $(TOP) at the 100 MHz grade"
	@rm -rf $(GRADE_SYNTH) && mkdir -p $(GRADE_SYNTH)/logs
	@$(call synthesize_like,,$(GRADE_SYNTH)/choices.txt,flat,$(GRADE_SYNTH),$(GRADE_SDC),$(GRADE_SYNTH)/logs/flat.log,$(ECO1_RTL))
	@grep -h 'period found\|^area\|^cells' $(GRADE_SYNTH)/results_flat.txt
	@tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $@ \
	  || { mv $@ $@.rejected; echo "synthesis: netlist holds excluded cells, kept as $@.rejected"; exit 1; }

$(STAMPS)/grade_equivalence.sum: $(GRADE_NETLIST) stamp-force
	$(call input_stamp,$(GRADE_NETLIST) $(STAMPS)/eco1_src.sum $(EQUIVALENCE_FILES) $(SYNTH_LIBERTY))

$(STAMPS)/grade_equivalence.done: $(STAMPS)/grade_equivalence.sum
	@echo "equivalence: 100 MHz grade netlist against the patched RTL"
	@$(call eq_reference,$(GRADE_EQ_DIR)/reference/$(TOP).v,,$(GRADE_EQ_DIR)/reference/$(TOP).log,$(ECO1_RTL))
	@$(call eq_run,synth,$(GRADE_EQ_DIR)/synth,$(GRADE_NETLIST),$(GRADE_EQ_DIR)/reference/$(TOP).v,$(GRADE_SYNTH)/stages)
	@touch $@

# The layout stages are the release ones, run on the grade's folder with its
# netlist, constraints and settings.
GRADE_FLOW := PNR_DIR=$(GRADE_PNR) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) FLOW_GRADE=$(GRADE_SETTINGS) \
              FLOW_PIN_SOURCE=$(PNR_DIR)/floorplan.def

.PHONY: grade-synth grade-equivalence grade-place grade-pnr grade-views grade-image
grade-synth: $(GRADE_NETLIST)
grade-equivalence: $(STAMPS)/grade_equivalence.done

# The release floorplan gives the pins, which release 1.1 kept.
grade-place: $(GRADE_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory place $(GRADE_FLOW)

grade-pnr: $(GRADE_NETLIST) $(PNR_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory pnr $(GRADE_FLOW)

# The small copy is the picture in the README.
grade-image: grade-pnr
	@$(MAKE) --no-print-directory image $(GRADE_FLOW)
	@convert $(GRADE_PNR)/final.png -resize 900x -colors 256 PNG8:$(GRADE_PNR)/layout_small.png
	@ls $(GRADE_PNR)/*.png

# Scan shift through every chain, clock trees at three corners, floorplan,
# four-state outputs of the patched RTL, the grade's netlist and its layout
# netlist, and excluded cells.
GRADE_NETLISTS = $(GRADE_NETLIST) $(GRADE_PNR)/$(TOP).v $(GRADE_PNR)/final.def

.PHONY: grade-floorplan
grade-floorplan: grade-place
	@$(MAKE) --no-print-directory check-floorplan $(GRADE_FLOW) CHECK_DEF=$(GRADE_PNR)/place.def

.PHONY: grade-checks
grade-checks: grade-pnr $(ECO1_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory check-scan $(GRADE_FLOW) CHECKS_DIR=$(GRADE_CHECKS) \
	  SCAN_STAGE=$(GRADE_PNR)/final.odb SCAN_LAYOUT=$(GRADE_PNR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory check-clocks $(GRADE_FLOW) CHECKS_DIR=$(GRADE_CHECKS) \
	  CLOCKS_STAGE=$(GRADE_PNR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(GRADE_FLOW) CHECK_DEF=$(GRADE_PNR)/final.def \
	  CHECK_CHAINS=$(GRADE_PNR)/scan_chains.txt || status=1; \
	XCHECK_RTL_ROOT=$(ECO1_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(GRADE_CHECKS) \
	  XCHECK_NETLIST=$(GRADE_NETLIST) || status=1; \
	XCHECK_RTL_ROOT=$(ECO1_SRC) $(MAKE) --no-print-directory check-x CHECKS_DIR=$(GRADE_CHECKS)/layout \
	  XCHECK_NETLIST=$(GRADE_PNR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	for file in $(GRADE_NETLISTS); do \
	  printf '%-48s ' $$file; tclsh scripts/count_excluded.tcl $(KIT_DIR)/excluded_cells.txt $$file 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "grade-checks: FAIL"; exit 1; fi; \
	echo "grade-checks: PASS"

# ------------------------------------------------------------------------------
# Clock activity of the workload
# ------------------------------------------------------------------------------

include scripts/activity.mk

# ------------------------------------------------------------------------------
# Release 1.3: gated macro and bank clocks
# ------------------------------------------------------------------------------

include flow/lp.mk
include flow/spare.mk
include scripts/spares.mk
include scripts/layers.mk
include flow/eco2.mk
include flow/compact.mk
include scripts/reset_order.mk

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/fold_resolver.toml
SIGNOFF_ECO1   := signoff/fold_resolver_eco1.toml
SIGNOFF_GRADE  := signoff/$(GRADE).toml

# A release run passes --release, which also compares the lock and the record.
SIGNOFF_FLAGS  ?=

.PHONY: model-check function early eco1-function eco1-early grade-function grade-early ci
model-check:
	@python3 model/test_model.py
	@python3 tests/gen_cases.py --check
	@python3 scripts/gen_sine_table.py --check

# The corners name the approved Liberty, so every sign-off run needs the kit view.
function: $(STAMPS)/kit.done
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out build/signoff/early

eco1-function: $(STAMPS)/kit.done $(ECO1_SRC)/patched
	@$(SIGNOFF) run $(SIGNOFF_ECO1) --only lock,design,bench,mutants --out build/signoff/eco1_function

eco1-early: $(ECO1_NETLIST)
	@$(SIGNOFF) run $(SIGNOFF_ECO1) --early $(ECO1_NETLIST) --out build/signoff/eco1_early

grade-function: $(STAMPS)/kit.done $(ECO1_SRC)/patched
	@$(SIGNOFF) run $(SIGNOFF_GRADE) --only lock,design,bench --out build/signoff/grade_function

grade-early: grade-place
	@$(SIGNOFF) run $(SIGNOFF_GRADE) --early $(GRADE_PNR)/place.def --out build/signoff/grade_early

# All seven levels from their sources: the release layout and its sign-off,
# the ECO on it and its sign-off, the 100 MHz grade and its sign-off,
# release 1.3 with gated macro and bank clocks and its sign-off, release 1.4
# with spare cells and its sign-off, release 1.5's metal-only fix on
# release 1.4 and its sign-off, and release 1.6, the compact derivative, and
# its sign-off, each with the project's own checks. Every step runs, and the
# target fails if any of them failed.
# The layouts of levels that do not depend on each other are built side by
# side, each at the thread count it was released with, after the netlists
# and the release floorplan that they share. Each lane's log is printed
# when all lanes have ended.
LAYOUT_FIRST := kit synth equivalence floorplan eco1-src grade-synth lp-src lp-synth eco2-src eco2-synth
LAYOUT_LANES := release grade lp spare compact
LAYOUT_LANE_release := pnr eco1-pnr
LAYOUT_LANE_grade   := grade-pnr
LAYOUT_LANE_lp      := lp-pnr
LAYOUT_LANE_spare   := spare-pnr eco2-pnr
LAYOUT_LANE_compact := compact-pnr

.PHONY: layouts layout-lane-list
layouts:
	@start=$$(date +%s); rm -rf build/layouts && mkdir -p build/layouts; \
	$(MAKE) --no-print-directory $(LAYOUT_FIRST) || exit 1; \
	for lane in $(LAYOUT_LANES); do \
	  ( for target in $$($(MAKE) --no-print-directory -s layout-lane-list LAYOUT_LANE=$$lane); do \
	      echo "=== layouts: $$target"; $(MAKE) --no-print-directory $$target || exit 1; \
	    done ) > build/layouts/$$lane.log 2>&1 & \
	  echo "$$lane $$!" >> build/layouts/lanes.txt; \
	done; \
	status=0; \
	while read -r lane pid; do \
	  if ! wait $$pid; then echo "layouts: lane $$lane failed, log in build/layouts/$$lane.log"; status=1; fi; \
	done < build/layouts/lanes.txt; \
	for lane in $(LAYOUT_LANES); do tail -n 3 build/layouts/$$lane.log; done; \
	echo "layouts: built in $$(( $$(date +%s) - start )) s"; \
	exit $$status

layout-lane-list:
	@echo $(LAYOUT_LANE_$(LAYOUT_LANE))

# The whole sign-offs then run in two lanes side by side, each level's own
# checks ahead of its sign-off. Release run 37 measured two sign-offs with
# own checks side by side at a peak of 40.9 GB of the machine's 47 GB, and
# three ran out of memory, so there are two lanes and no more. Each lane
# holds levels of about the same sign-off time; a lane goes on after a
# failed level, and a summary of each lane's log is printed when both
# lanes have ended.
SIGNOFF_LANES := a b
SIGNOFF_LANE_a := release eco1 grade lp
SIGNOFF_LANE_b := compact eco2 spare

.PHONY: signoff signoff-lane-list $(addprefix signoff-level-,release eco1 grade lp spare eco2 compact)
signoff: layouts
	@start=$$(date +%s); rm -rf build/signoff_lanes && mkdir -p build/signoff_lanes; \
	for lane in $(SIGNOFF_LANES); do \
	  ( status=0; \
	    for level in $$($(MAKE) --no-print-directory -s signoff-lane-list SIGNOFF_LANE=$$lane); do \
	      echo "=== signoff: $$level"; \
	      $(MAKE) --no-print-directory signoff-level-$$level || { echo "signoff: level $$level failed"; status=1; }; \
	    done; exit $$status ) > build/signoff_lanes/$$lane.log 2>&1 & \
	  echo "$$lane $$!" >> build/signoff_lanes/lanes.txt; \
	done; \
	status=0; \
	while read -r lane pid; do \
	  if ! wait $$pid; then echo "signoff: lane $$lane had a failure, log in build/signoff_lanes/$$lane.log"; status=1; fi; \
	done < build/signoff_lanes/lanes.txt; \
	for lane in $(SIGNOFF_LANES); do grep -h '^=== signoff\|^SIGNOFF \|^signoff: level\|checks: \(PASS\|FAIL\)' build/signoff_lanes/$$lane.log; done; \
	echo "signoff: lanes ran in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check failed"; exit 1; fi; \
	echo "signoff: all seven levels and the own checks passed"

signoff-lane-list:
	@echo $(SIGNOFF_LANE_$(SIGNOFF_LANE))

# One level: its own checks, then its whole sign-off, which runs even where
# a check failed.
signoff-level-release:
	@status=0; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_LAYOUT=$(PNR_DIR)/$(TOP).v SCAN_STAGE=$(PNR_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks check-floorplan CHECK_DEF=$(PNR_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-x CHECKS_DIR=build/checks/layout \
	  XCHECK_NETLIST=$(PNR_DIR)/$(TOP).v XCHECK_NETLIST_DEFINES=XCHECK_SCAN_STITCHED || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
	exit $$status

signoff-level-eco1:
	@status=0; $(MAKE) --no-print-directory eco1-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_ECO1) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco1 || status=1; exit $$status

signoff-level-grade:
	@status=0; $(MAKE) --no-print-directory grade-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_GRADE) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE) || status=1; exit $$status

signoff-level-lp:
	@status=0; $(MAKE) --no-print-directory lp-checks lp-gate-selftest lp-activity-selftest || status=1; \
	$(SIGNOFF) run $(SIGNOFF_LP) $(SIGNOFF_FLAGS) --out build/signoff/$(LP) || status=1; exit $$status

signoff-level-spare:
	@status=0; $(MAKE) --no-print-directory spare-checks spare-check-selftest || status=1; \
	$(SIGNOFF) run $(SIGNOFF_SPARE) $(SIGNOFF_FLAGS) --out build/signoff/$(SPARE) || status=1; exit $$status

signoff-level-eco2:
	@status=0; $(MAKE) --no-print-directory eco2-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_ECO2) $(SIGNOFF_FLAGS) --out build/signoff/$(ECO2) || status=1; exit $$status

signoff-level-compact:
	@status=0; $(MAKE) --no-print-directory compact-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_COMPACT) $(SIGNOFF_FLAGS) --out build/signoff/$(COMPACT) || status=1; exit $$status

# Continuous integration: the function checks, the flow through placement,
# equivalence of the placed netlist, the early constraint run and the own
# checks; for the release 1.1 ECO the patched copy, its function checks, its
# netlist and proof, and the early run on that netlist; for the 100 MHz grade
# and for release 1.3 their function checks, netlist and proof, and the
# early run on the placed layout with the floorplan check, and for release
# 1.3 the gate assertion's self-test; for release 1.4 the flow through
# placement with its spares, the early run on it, the floorplan check and
# the spare check with its self-test; for release 1.5 the patched copy, the
# collision case's self-test, the function checks, the resynthesized netlist
# and the early run on it, since its layout needs release 1.4's routing; for
# release 1.7, the shipped RTL, the function checks with coverage and
# mutants, the port cases on release 1.5's RTL, the reset order bench and
# its self-test, and the flow through placement with the early run and the
# checks of the placed layout.
# CI builds what the levels share first, one step after another, and then
# runs five lanes side by side, each at CI_THREADS layout threads, so that
# the placements of the levels overlap. Each lane's steps run in order and
# its log is printed when all lanes have ended.
CI_THREADS := 4
CI_FIRST   := model-check kit check-cells-selftest synth floorplan eco1-src grade-synth \
              lp-src lp-synth eco2-src eco2-synth compact-src
CI_LANES   := release grade lp compact shipped
CI_LANE_release := function equivalence place equivalence-scan check-cells check-floorplan check-floorplan-selftest \
                   check-scan check-scan-selftest check-x check-x-selftest early
CI_LANE_grade   := eco1-wrap eco1-wrap-selftest eco1-function eco1-synth eco1-equivalence eco1-early \
                   grade-function grade-equivalence grade-early grade-floorplan
CI_LANE_lp      := lp-gate-selftest lp-function lp-equivalence lp-early lp-floorplan \
                   spare-early spare-floorplan spare-placed-check
CI_LANE_compact := eco2-stop-selftest eco2-function eco2-early \
                   compact-synth compact-trial compact-spares compact-place compact-early compact-floorplan-check \
                   compact-placed-check
CI_LANE_shipped := compact-function compact-port-selftest compact-reset-order compact-reset-order-selftest
CI_STEPS := $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

ci_step = start=$$(date +%s); echo "=== ci: $(1)"; \
	$(MAKE) --no-print-directory $(1) FLOW_THREADS=$(CI_THREADS) COMPACT_THREADS=$(CI_THREADS) \
	  || { echo "ci: $(1) failed"; exit 1; }; \
	echo "=== ci: $(1) passed in $$(( $$(date +%s) - start )) s"

ci:
	@start=$$(date +%s); rm -rf build/ci && mkdir -p build/ci; \
	for step in $(CI_FIRST); do \
	  ( $(call ci_step,$$step) ) || { echo "ci: stopped after $$step"; exit 1; }; \
	done; \
	for lane in $(CI_LANES); do \
	  ( for step in $$(make --no-print-directory -s ci-lane-list CI_LANE=$$lane); do \
	      ( $(call ci_step,$$step) ) || exit 1; \
	    done ) > build/ci/$$lane.log 2>&1 & \
	  echo "$$lane $$!" >> build/ci/lanes.txt; \
	done; \
	status=0; \
	while read -r lane pid; do \
	  if wait $$pid; then echo "=== ci: lane $$lane passed"; else echo "=== ci: lane $$lane failed"; status=1; fi; \
	done < build/ci/lanes.txt; \
	for lane in $(CI_LANES); do echo "=== ci: lane $$lane"; cat build/ci/$$lane.log; done; \
	passed=$$(cat build/ci/*.log | grep -c '^=== ci: .* passed in'); \
	echo "ci: $$(( $(words $(CI_FIRST)) + passed )) of $(words $(CI_STEPS)) steps passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: ci-lane-list
ci-lane-list:
	@echo $(CI_LANE_$(CI_LANE))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_CHECKS  ?= $(HANDOFF_DIR)_checks
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast

# The view check compares each interface's worst slack with the block as one
# cell against the netlist's. The largest difference seen was 0.050 ns (run
# 10), and the bound is twice that.
VIEW_TOLERANCE  ?= 0.1

define collect_handoff
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $(PNR_DIR)/$(TOP).gds $(PNR_DIR)/$(TOP).v $(PNR_DIR)/$(TOP)_pg.v $(PNR_DIR)/$(TOP)_*.spef $(HANDOFF_DIR)/
	@cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_CLOCKS) $(VIEW_SDCS) $(HANDOFF_DIR)/
	@cp scripts/approved_cells.tcl $(HANDOFF_DIR)/
	@$(MAKE) --no-print-directory check-handoff
	@ls $(HANDOFF_DIR)
endef

.PHONY: handoff handoff-1.0 handoff-selftest handoff-only check-handoff check-handoff-selftest

# The block as released in 1.1 is the ECO layout. The release 1.0 views can
# still be built from the release layout, in a folder of their own.
GRADE_HANDOFF := build/handoff_100mhz

# The 100 MHz grade's views sit beside release 1.1's, and its abstract must
# match the release 1.1 slot in outline, pin shapes and keep-out. Release
# 1.3's views sit beside them, and its abstract must match release 1.2's.
LP_HANDOFF := build/handoff_100mhz_lp

# Release 1.4's views sit beside release 1.3's, its abstract must match
# release 1.3's, and its hand-off gains the generated spare list.
SPARE_HANDOFF := build/handoff_100mhz_spare

# Release 1.5's views sit beside release 1.4's, its abstract must match
# release 1.4's, its spare list marks the spares that the fix wired, and
# its mask list comes from the per-layer comparison with release 1.4's GDS.
ECO2_HANDOFF := build/handoff_100mhz_eco2

COMPACT_HANDOFF := build/handoff_compact
ECO2_FLOW    := PNR_DIR=$(ECO2_PNR) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_GRADE=$(SPARE_SETTINGS)

handoff: eco1-pnr grade-pnr lp-pnr spare-pnr eco2-pnr compact-pnr
	@$(MAKE) --no-print-directory handoff-only PNR_DIR=$(ECO1_PNR) HANDOFF_DIR=build/handoff
	@$(MAKE) --no-print-directory handoff-only $(GRADE_FLOW) HANDOFF_DIR=$(GRADE_HANDOFF)
	@python3 scripts/compare_abstract.py $(GRADE_HANDOFF)/$(TOP).lef build/handoff/$(TOP).lef
	@$(MAKE) --no-print-directory handoff-only $(LP_FLOW) HANDOFF_DIR=$(LP_HANDOFF)
	@python3 scripts/compare_abstract.py $(LP_HANDOFF)/$(TOP).lef $(GRADE_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory handoff-only $(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF)
	@python3 scripts/compare_abstract.py $(SPARE_HANDOFF)/$(TOP).lef $(LP_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory spare-check SPARE_DB=$(SPARE_PNR)/final.odb SPARE_LIST=$(SPARE_HANDOFF)/spare_cells.txt
	@echo "spare list: $$(grep -c '^  spare_' $(SPARE_HANDOFF)/spare_cells.txt) spare cells in $(SPARE_HANDOFF)/spare_cells.txt"
	@$(MAKE) --no-print-directory handoff-only $(ECO2_FLOW) HANDOFF_DIR=$(ECO2_HANDOFF)
	@python3 scripts/compare_abstract.py $(ECO2_HANDOFF)/$(TOP).lef $(SPARE_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory spare-check $(ECO2_SPARE_CHECK) SPARE_LIST=$(ECO2_HANDOFF)/spare_cells.txt
	@echo "spare list: $$(grep -c ' used$$' $(ECO2_HANDOFF)/spare_cells.txt) of $$(grep -c '^  spare_' $(ECO2_HANDOFF)/spare_cells.txt) spare cells used in $(ECO2_HANDOFF)/spare_cells.txt"
	@$(MAKE) --no-print-directory layer-compare LAYERS_DIR=$(ECO2_CHECKS)/layers
	@cp $(ECO2_CHECKS)/layers/layers.masks $(ECO2_HANDOFF)/masks.txt
	@cat $(ECO2_HANDOFF)/masks.txt
	@$(MAKE) --no-print-directory handoff-compact

# The compact level's views alone, on its layout as it is
.PHONY: handoff-compact
handoff-compact: compact-pnr
	@$(MAKE) --no-print-directory handoff-only $(COMPACT_FLOW) HANDOFF_DIR=$(COMPACT_HANDOFF)
	@$(MAKE) --no-print-directory spare-check $(COMPACT_SPARE_CHECK) SPARE_DENSITY_MOST= SPARE_DB=$(COMPACT_PNR)/final.odb \
	  SPARE_LIST=$(COMPACT_HANDOFF)/spare_cells.txt
	@echo "spare list: $$(grep -c '^  spare_' $(COMPACT_HANDOFF)/spare_cells.txt) spare cells in $(COMPACT_HANDOFF)/spare_cells.txt"

handoff-1.0: pnr
	@$(MAKE) --no-print-directory handoff-only HANDOFF_DIR=build/handoff_1.0

# The grade's abstract with one pin moved by 10 um must fail the slot check.
handoff-selftest: handoff
	@$(MAKE) --no-print-directory check-handoff-selftest PNR_DIR=$(ECO1_PNR) HANDOFF_DIR=build/handoff
	@mkdir -p $(GRADE_HANDOFF)_checks/selftest
	@awk '/^  PIN core_clk$$/ { inside = 1 } inside && $$1 == "RECT" && !moved { $$3 += 10; $$5 += 10; moved = 1 } \
	  { print } END { if (!moved) exit 1 }' $(GRADE_HANDOFF)/$(TOP).lef > $(GRADE_HANDOFF)_checks/selftest/moved_pin.lef
	@if python3 scripts/compare_abstract.py $(GRADE_HANDOFF)_checks/selftest/moved_pin.lef build/handoff/$(TOP).lef \
	    > $(GRADE_HANDOFF)_checks/selftest/moved_pin.log; then \
	  echo "handoff-selftest: FAIL (a moved pin passed the slot check)"; exit 1; fi
	@grep '^FAIL  pins' $(GRADE_HANDOFF)_checks/selftest/moved_pin.log
	@echo "handoff-selftest: moved pin of the grade caught"

# The hand-off of a layout folder that these rules did not build, such as an
# ECO layout, whose stages are taken as they are.
handoff-only: views-only
	$(collect_handoff)

# The port check runs in OpenROAD's timer, as sign-off does. The layout tool's
# timer takes a reference pin's early arrival for setup and reads up to 0.4 ns
# less on outputs at ss.
# $(call port_check,HANDOFF,SDC,MODE,CORNER,LOG,TABLE,ARCS)
port_check = $(FLOW_ENV) CHECK_HANDOFF=$(1) CHECK_SDC=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_TABLE=$(6) \
	CHECK_ARCS=$(7) $(OPENROAD) -no_init -exit scripts/check_port_timing.tcl > $(5) 2>&1

# Besides the slacks, the port arcs of the view must be exactly those that the
# mode's SDC times in the netlist. The modes differ there in the reset ports,
# whose falling edge reaches clocked pins only while test_mode is 1.
# $(call view_check,HANDOFF,MODE,CORNER,NETLIST_TABLE,LOG,VIEW,NETLIST_ARCS)
view_check = $(FLOW_ENV) CHECK_HANDOFF=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(4) \
	CHECK_VIEW=$(6) CHECK_ARCS=$(7) CHECK_WORK=$(HANDOFF_CHECKS) CHECK_TOLERANCE=$(VIEW_TOLERANCE) \
	$(OPENROAD) -no_init -exit scripts/check_view_timing.tcl > $(5) 2>&1

view_file = $(HANDOFF_DIR)/$(TOP)_$(1)_$(word 2,$(subst :, ,$(filter $(2):%,$(VIEW_CORNERS)))).lib

check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(FLOW_ENV) CHECK_LEF=$(HANDOFF_DIR)/$(TOP).lef $(PNR) -no_init -exit scripts/check_abstract.tcl \
	  > $(HANDOFF_CHECKS)/abstract.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|passed' $(HANDOFF_CHECKS)/abstract.log; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/ports_$${mode}_$${corner}.log; \
	  table=$(HANDOFF_CHECKS)/ports_$${mode}_$${corner}.txt; \
	  arcs=$(HANDOFF_CHECKS)/arcs_$${mode}_$${corner}.txt; \
	  $(call port_check,$(HANDOFF_DIR),$(HANDOFF_DIR)/$(TOP)_$$mode.sdc,$$mode,$$corner,$$log,$$table,$$arcs) || status=1; \
	  grep -E '^(PASS|FAIL)|passed' $$log || { tail -n 5 $$log; status=1; }; \
	  log=$(HANDOFF_CHECKS)/view_$${mode}_$${corner}.log; \
	  $(call view_check,$(HANDOFF_DIR),$$mode,$$corner,$$table,$$log,,$$arcs) || status=1; \
	  grep -E '^(PASS|FAIL)|passed' $$log || { tail -n 5 $$log; status=1; }; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL, logs in $(HANDOFF_CHECKS)"; exit 1; fi; \
	echo "check-handoff: PASS"

# Each bad input must fail: the abstract before the keep-out is cut, the
# functional SDC with its reference pins taken out (budgets from the clock
# source), an abstract that does not exist, the slow shift view without its
# scan arcs, the fast shift view in place of the slow one, and the slow
# functional and shift views each in place of the other.
check-handoff-selftest:
	@mkdir -p $(HANDOFF_CHECKS)/selftest
	@if $(FLOW_ENV) CHECK_LEF=$(VIEW_DIR)/$(TOP)_bloated.lef $(PNR) -no_init -exit scripts/check_abstract.tcl \
	    > $(HANDOFF_CHECKS)/selftest/bloated.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL (the obstructed keep-out passed)"; exit 1; fi
	@grep -q '^FAIL  keepout' $(HANDOFF_CHECKS)/selftest/bloated.log \
	  || { echo "check-handoff-selftest: FAIL (the abstract failed for another reason)"; exit 1; }
	@echo "check-handoff-selftest: obstructed keep-out caught"
	@sed -e 's/ -reference_pin \$$[a-z_]*//' $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_CHECKS)/selftest/source_clock.sdc
	@if $(call port_check,$(HANDOFF_DIR),$(HANDOFF_CHECKS)/selftest/source_clock.sdc,func,slow,$(HANDOFF_CHECKS)/selftest/source_clock.log); then \
	  echo "check-handoff-selftest: FAIL (budgets from the clock source passed)"; exit 1; fi
	@grep -E '^FAIL' $(HANDOFF_CHECKS)/selftest/source_clock.log
	@echo "check-handoff-selftest: budgets from the clock source caught"
	@if $(FLOW_ENV) CHECK_LEF=$(HANDOFF_CHECKS)/selftest/missing.lef $(PNR) -no_init -exit scripts/check_abstract.tcl \
	    > $(HANDOFF_CHECKS)/selftest/missing.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL (a missing abstract passed)"; exit 1; fi
	@echo "check-handoff-selftest: missing abstract refused"
	@awk '/^    pin\("scan_(in|out)\[/ { scan = 1 } /^    (pin|bus)\(/ && !/"scan_/ { scan = 0 } \
	  scan && /^      timing\(\)/ { skip = 1; cut++ } !skip { print } skip && /^      }$$/ { skip = 0 } \
	  END { if (cut == 0) exit 1 }' $(call view_file,shift,slow) > $(HANDOFF_CHECKS)/selftest/no_scan_arcs.lib
	@if $(call view_check,$(HANDOFF_DIR),shift,slow,$(HANDOFF_CHECKS)/ports_shift_slow.txt,$(HANDOFF_CHECKS)/selftest/no_scan_arcs.log,$(HANDOFF_CHECKS)/selftest/no_scan_arcs.lib,$(HANDOFF_CHECKS)/arcs_shift_slow.txt); then \
	  echo "check-handoff-selftest: FAIL (a shift view without scan arcs passed)"; exit 1; fi
	@grep -E '^FAIL .*scan' $(HANDOFF_CHECKS)/selftest/no_scan_arcs.log \
	  || { echo "check-handoff-selftest: FAIL (the view without scan arcs failed for another reason)"; exit 1; }
	@echo "check-handoff-selftest: shift view without scan arcs caught"
	@if $(call view_check,$(HANDOFF_DIR),shift,slow,$(HANDOFF_CHECKS)/ports_shift_slow.txt,$(HANDOFF_CHECKS)/selftest/fast_as_slow.log,$(call view_file,shift,fast),$(HANDOFF_CHECKS)/arcs_shift_slow.txt); then \
	  echo "check-handoff-selftest: FAIL (the fast view passed at the slow corner)"; exit 1; fi
	@grep -E '^FAIL .*difference' $(HANDOFF_CHECKS)/selftest/fast_as_slow.log | head -n 4
	@echo "check-handoff-selftest: fast view at the slow corner caught"
	@if $(call view_check,$(HANDOFF_DIR),shift,slow,$(HANDOFF_CHECKS)/ports_shift_slow.txt,$(HANDOFF_CHECKS)/selftest/func_as_shift.log,$(call view_file,func,slow),$(HANDOFF_CHECKS)/arcs_shift_slow.txt); then \
	  echo "check-handoff-selftest: FAIL (the functional view passed as the shift view)"; exit 1; fi
	@grep -E '^FAIL +shift +arcs +(core|reg)_rst_n .*netlist only' $(HANDOFF_CHECKS)/selftest/func_as_shift.log \
	  || { echo "check-handoff-selftest: FAIL (the functional view failed for another reason)"; exit 1; }
	@echo "check-handoff-selftest: functional view as the shift view caught"
	@if $(call view_check,$(HANDOFF_DIR),func,slow,$(HANDOFF_CHECKS)/ports_func_slow.txt,$(HANDOFF_CHECKS)/selftest/shift_as_func.log,$(call view_file,shift,slow),$(HANDOFF_CHECKS)/arcs_func_slow.txt); then \
	  echo "check-handoff-selftest: FAIL (the shift view passed as the functional view)"; exit 1; fi
	@grep -E '^FAIL +func +arcs +(core|reg)_rst_n .*view only' $(HANDOFF_CHECKS)/selftest/shift_as_func.log \
	  || { echo "check-handoff-selftest: FAIL (the shift view failed for another reason)"; exit 1; }
	@echo "check-handoff-selftest: shift view as the functional view caught"
	@echo "check-handoff-selftest: PASS"
