# ============================================================================
# handoff.mk : hand-off views, pin order, results and read-back
# ============================================================================

HANDOFF_DIR         ?= build/handoff
HANDOFF_BAD         ?= build/handoff_bad
HANDOFF_SLICE_BUILD ?= $(ROP_SLICE_BUILD)
HANDOFF_TOP_BUILD   ?= $(KEWANEE_ROP_BUILD)
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE_BUILD)/views
HANDOFF_TOP_VIEWS   ?= $(HANDOFF_TOP_BUILD)/views
HANDOFF_CHECKS      ?= $(CHECKS_DIR)
HANDOFF_PYTHON      ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS     ?= 4

HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA      = sta -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_TECH     = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

HANDOFF_SLICE := $(HANDOFF_DIR)/rop_slice
HANDOFF_TOP   := $(HANDOFF_DIR)/kewanee_rop
HANDOFF_LOGS  := $(HANDOFF_DIR)/readback

.PHONY: handoff handoff-readback handoff-bad
.PHONY: handoff-read-views handoff-read-timing.rop_slice handoff-read-timing.kewanee_rop
.PHONY: handoff-read-gds.rop_slice handoff-read-gds.kewanee_rop

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each level's views rule writes its LEF, Liberty, netlist and SPEF in one
# recipe, so the files other than the LEF are made with it.
HANDOFF_SLICE_VIEW_FILES := rop_slice.lef rop_slice_slow.lib rop_slice_fast.lib rop_slice.v \
                            rop_slice_slow.spef rop_slice_fast.spef
HANDOFF_TOP_VIEW_FILES   := kewanee_rop.lef kewanee_rop_slow.lib kewanee_rop_fast.lib kewanee_rop.v \
                            kewanee_rop_slow.spef kewanee_rop_fast.spef

$(addprefix $(HANDOFF_SLICE_VIEWS)/,rop_slice.v rop_slice_slow.spef rop_slice_fast.spef): $(HANDOFF_SLICE_VIEWS)/rop_slice.lef ;
$(addprefix $(HANDOFF_TOP_VIEWS)/,$(filter-out %.lef,$(HANDOFF_TOP_VIEW_FILES))): $(HANDOFF_TOP_VIEWS)/kewanee_rop.lef ;

$(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_VIEW_FILES)): $(HANDOFF_SLICE)/%: $(HANDOFF_SLICE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEW_FILES)): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# The top's GDS holds the slice's cell, merged in by its stream-out.
$(HANDOFF_SLICE)/rop_slice.gds: $(HANDOFF_SLICE_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/kewanee_rop.gds: $(HANDOFF_TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Each mode's SDC is written out with its budgets tied to the reference
# register that the level's final stage picks, so that it reads without
# the at_mean_arrival procedure that the source SDC calls.
$(HANDOFF_SLICE)/rop_slice.%.sdc: constraints/rop_slice.%.sdc $(HANDOFF_SLICE_BUILD)/final.odb scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=rop_slice HANDOFF_MODE=$* HANDOFF_BUILD=$(HANDOFF_SLICE_BUILD) HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_rop_slice_$*.log scripts/handoff_sdc.tcl
	test -s $@

$(HANDOFF_TOP)/kewanee_rop.%.sdc: constraints/kewanee_rop.%.sdc $(HANDOFF_TOP_BUILD)/final.odb scripts/handoff_sdc.tcl \
                                  $(HANDOFF_SLICE)/rop_slice_slow.lib $(HANDOFF_SLICE)/rop_slice_fast.lib
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_LEVEL=kewanee_rop HANDOFF_MODE=$* HANDOFF_BUILD=$(HANDOFF_TOP_BUILD) HANDOFF_SDC=$@ \
	  HANDOFF_SLICE_LIB_SLOW=$(HANDOFF_SLICE)/rop_slice_slow.lib HANDOFF_SLICE_LIB_FAST=$(HANDOFF_SLICE)/rop_slice_fast.lib \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_kewanee_rop_$*.log scripts/handoff_sdc.tcl
	test -s $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

$(HANDOFF_SLICE)/rop_slice.pins $(HANDOFF_TOP)/kewanee_rop.pins &: $(HANDOFF_TOP_BUILD)/final.odb \
                                                                  $(HANDOFF_SLICE_BUILD)/final.odb scripts/handoff_pin_order.tcl
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; \
	HANDOFF_TOP_DB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_SLICE_DB=$(HANDOFF_SLICE_BUILD)/final.odb \
	  HANDOFF_SLICE_PINS=$(HANDOFF_SLICE)/rop_slice.pins HANDOFF_TOP_PINS=$(HANDOFF_TOP)/kewanee_rop.pins \
	  $(HANDOFF_OPENROAD) scripts/handoff_pin_order.tcl 2>&1 | tee $(HANDOFF_LOGS)/pin_order.log

# ----------------------------------------------------------------------------
# Flat timing and slice budgets
# ----------------------------------------------------------------------------

# The results are those of make checks, which must have run on the same
# databases: a result older than the netlists or parasitics handed off
# fails.
HANDOFF_CHECK_FILES := $(foreach corner,slow fast,$(HANDOFF_CHECKS)/port_budgets_$(corner).txt \
                         $(HANDOFF_CHECKS)/logs/port_budgets.func.$(corner).log \
                         $(foreach mode,func shift,$(HANDOFF_CHECKS)/flat_timing_$(mode)_$(corner).rpt \
                           $(HANDOFF_CHECKS)/logs/flat_timing.$(mode).$(corner).log))
HANDOFF_SOURCES     := $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_SLICE_BUILD)/final.v \
                       $(HANDOFF_TOP_BUILD)/final_slow.spef $(HANDOFF_SLICE_BUILD)/final_slow.spef
HANDOFF_RESULTS     := $(addprefix $(HANDOFF_SLICE)/,port_budgets_slow.txt port_budgets_fast.txt port_budgets_tightest.txt) \
                       $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_TOP)/flat_timing_$(mode)_$(corner).rpt)) \
                       $(HANDOFF_TOP)/flat_timing_summary.txt

$(HANDOFF_RESULTS) &: $(HANDOFF_SLICE)/rop_slice.pins scripts/handoff_results.tcl $(wildcard $(HANDOFF_CHECK_FILES))
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; \
	HANDOFF_CHECKS=$(HANDOFF_CHECKS) HANDOFF_SLICE_OUT=$(HANDOFF_SLICE) HANDOFF_TOP_OUT=$(HANDOFF_TOP) \
	  HANDOFF_SLICE_PINS=$(HANDOFF_SLICE)/rop_slice.pins HANDOFF_SOURCES="$(HANDOFF_SOURCES)" \
	  tclsh scripts/handoff_results.tcl 2>&1 | tee $(HANDOFF_LOGS)/results.log

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

HANDOFF_FILES := $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_VIEW_FILES) rop_slice.gds rop_slice.func.sdc rop_slice.shift.sdc) \
                 $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_VIEW_FILES) kewanee_rop.gds kewanee_rop.func.sdc kewanee_rop.shift.sdc) \
                 $(HANDOFF_SLICE)/rop_slice.pins $(HANDOFF_TOP)/kewanee_rop.pins $(HANDOFF_RESULTS)

# The manifest is written only once every view has been read back.
handoff: handoff-readback
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  --source $(HANDOFF_SLICE_BUILD)/final.odb --source $(HANDOFF_TOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

HANDOFF_READBACK := handoff-read-views handoff-read-timing.rop_slice handoff-read-timing.kewanee_rop \
                    handoff-read-gds.rop_slice handoff-read-gds.kewanee_rop

# Every read-back runs, and the verdict of each closes the output.
handoff-readback: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/manifest.txt; status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(HANDOFF_READBACK) || status=1; \
	echo; echo "Read-back verdicts"; \
	for name in $(HANDOFF_READBACK); do \
	  verdict=$$(grep -hE '(PASS|FAIL)' $(HANDOFF_LOGS)/$${name#handoff-read-}.log 2>/dev/null | tail -1); \
	  printf '  %-34s %s\n' "$$name" "$${verdict:-no verdict}"; \
	done; \
	exit $$status

handoff-read-views:
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) scripts/handoff_read_views.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/views.log

# Each level is compared with the figures that its final stage logged.
handoff-read-timing.rop_slice: HANDOFF_FINAL_LOG = $(HANDOFF_SLICE_BUILD)/final.log
handoff-read-timing.kewanee_rop: HANDOFF_FINAL_LOG = $(HANDOFF_TOP_BUILD)/logs/final.log

handoff-read-timing.rop_slice handoff-read-timing.kewanee_rop: handoff-read-timing.%:
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$* HANDOFF_FINAL_LOG=$(HANDOFF_FINAL_LOG) \
	  $(HANDOFF_STA) scripts/handoff_read_timing.tcl 2>&1 | tee $(HANDOFF_LOGS)/timing.$*.log

handoff-read-gds.rop_slice:
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_PYTHON) scripts/handoff_read_gds.py --tech $(HANDOFF_TECH) \
	  --gds $(HANDOFF_SLICE)/rop_slice.gds --lef $(HANDOFF_SLICE)/rop_slice.lef 2>&1 | tee $(HANDOFF_LOGS)/gds.rop_slice.log

handoff-read-gds.kewanee_rop:
	mkdir -p $(HANDOFF_LOGS)
	set -o pipefail; $(HANDOFF_PYTHON) scripts/handoff_read_gds.py --tech $(HANDOFF_TECH) \
	  --gds $(HANDOFF_TOP)/kewanee_rop.gds --lef $(HANDOFF_TOP)/kewanee_rop.lef \
	  --slice-gds $(HANDOFF_SLICE)/rop_slice.gds --slice-lef $(HANDOFF_SLICE)/rop_slice.lef \
	  --pins $(HANDOFF_SLICE)/rop_slice.pins 2>&1 | tee $(HANDOFF_LOGS)/gds.kewanee_rop.log

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

# Each hand-off check must fail on one broken input, and for the reason
# planted: a slice LEF with app_cov[0] moved 1 um north, a slice Liberty
# view with app_valid renamed, a top final-stage log whose setup figure is
# 1 ps better, a slice database with app_cov[0] moved 1 um north, and a
# budget report with one port left out.
handoff-bad: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/checks/logs $(HANDOFF_BAD)/results

	perl -pe '$$pin = 1 if /^\s*PIN app_cov\[0\]\s*$$/;' \
	  -e 'if ($$pin && /^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)/) { $$_ = sprintf("%s%s %.3f %s %.3f ;\n", $$1, $$2, $$3 + 1, $$4, $$5 + 1); $$pin = 0 }' \
	  $(HANDOFF_SLICE)/rop_slice.lef > $(HANDOFF_BAD)/moved_pin.lef
	! $(HANDOFF_PYTHON) scripts/handoff_read_gds.py --tech $(HANDOFF_TECH) --gds $(HANDOFF_SLICE)/rop_slice.gds \
	  --lef $(HANDOFF_BAD)/moved_pin.lef > $(HANDOFF_BAD)/gds.log 2>&1
	grep -q '^fail gds rop_slice pin shapes .*app_cov\[0\]' $(HANDOFF_BAD)/gds.log

	sed 's/pin("app_valid")/pin("app_valid_renamed")/' $(HANDOFF_SLICE)/rop_slice_slow.lib > $(HANDOFF_BAD)/renamed_pin.lib
	! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ROP_SLICE_LIB_SLOW=$(HANDOFF_BAD)/renamed_pin.lib \
	  $(HANDOFF_OPENROAD) scripts/handoff_read_views.tcl > $(HANDOFF_BAD)/views.log 2>&1
	grep -q '^fail liberty rop_slice slow .*app_valid' $(HANDOFF_BAD)/views.log

	perl -pe 's/^(worst slack max )(-?[0-9.]+)$$/$$1 . sprintf("%.2f", $$2 + 1)/e' \
	  $(HANDOFF_TOP_BUILD)/logs/final.log > $(HANDOFF_BAD)/final.log
	! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_READBACK_DIR=$(HANDOFF_BAD) HANDOFF_LEVEL=kewanee_rop HANDOFF_FINAL_LOG=$(HANDOFF_BAD)/final.log \
	  $(HANDOFF_STA) scripts/handoff_read_timing.tcl > $(HANDOFF_BAD)/timing.log 2>&1
	grep -q '^fail kewanee_rop worst setup slack ' $(HANDOFF_BAD)/timing.log

	printf '%s\n' 'read_db $(HANDOFF_SLICE_BUILD)/final.odb' \
	  'set bterm [[ord::get_db_block] findBTerm {app_cov[0]}]' \
	  'set bpin [lindex [$$bterm getBPins] 0]' \
	  'set box [lindex [$$bpin getBoxes] 0]' \
	  'set layer [$$box getTechLayer]' \
	  'lassign [list [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]] x1 y1 x2 y2' \
	  'odb::dbBPin_destroy $$bpin' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  '$$bpin setPlacementStatus FIRM' \
	  'odb::dbBox_create $$bpin $$layer $$x1 [expr {$$y1 + 1000}] $$x2 [expr {$$y2 + 1000}]' \
	  'write_db $(HANDOFF_BAD)/moved_pin.odb' > $(HANDOFF_BAD)/moved_pin.tcl
	$(HANDOFF_OPENROAD) $(HANDOFF_BAD)/moved_pin.tcl > $(HANDOFF_BAD)/moved_pin_odb.log 2>&1
	! HANDOFF_TOP_DB=$(HANDOFF_TOP_BUILD)/final.odb HANDOFF_SLICE_DB=$(HANDOFF_BAD)/moved_pin.odb \
	  HANDOFF_SLICE_PINS=$(HANDOFF_BAD)/rop_slice.pins HANDOFF_TOP_PINS=$(HANDOFF_BAD)/kewanee_rop.pins \
	  $(HANDOFF_OPENROAD) scripts/handoff_pin_order.tcl > $(HANDOFF_BAD)/pin_order.log 2>&1
	grep -q '^fail u_slice0/app_cov\[0\] at ' $(HANDOFF_BAD)/pin_order.log
	test ! -e $(HANDOFF_BAD)/rop_slice.pins

	cp $(HANDOFF_CHECKS)/logs/port_budgets.func.*.log $(HANDOFF_CHECKS)/logs/flat_timing.*.log $(HANDOFF_BAD)/checks/logs/
	cp $(HANDOFF_CHECKS)/port_budgets_*.txt $(HANDOFF_CHECKS)/flat_timing_*.rpt $(HANDOFF_BAD)/checks/
	sed -i '/^ret_color\[5\] *u_slice2 /d' $(HANDOFF_BAD)/checks/port_budgets_fast.txt
	! HANDOFF_CHECKS=$(HANDOFF_BAD)/checks HANDOFF_SLICE_OUT=$(HANDOFF_BAD)/results HANDOFF_TOP_OUT=$(HANDOFF_BAD)/results \
	  HANDOFF_SLICE_PINS=$(HANDOFF_SLICE)/rop_slice.pins HANDOFF_SOURCES="$(HANDOFF_SOURCES)" \
	  tclsh scripts/handoff_results.tcl > $(HANDOFF_BAD)/results.log 2>&1
	grep -q '^fail .*port_budgets_fast.txt holds 1155 ports, the check compared 1156' $(HANDOFF_BAD)/results.log
	@echo "handoff-bad: every hand-off check failed on its broken input"
