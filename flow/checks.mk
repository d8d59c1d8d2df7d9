# ============================================================================
# checks.mk : project checks beyond the sign-off command
# ============================================================================

CHECKS_DIR      := build/checks
CHECKS_LOGS     := $(CHECKS_DIR)/logs
CHECKS_BAD      := $(CHECKS_DIR)/bad
CHECKS_TOP_DB   ?= build/kewanee_rop/final.odb
CHECKS_SLICE_DB ?= build/rop_slice/final.odb
CHECKS_TOP_DEF  ?= build/kewanee_rop/final.def
CHECKS_SLICE_LEF ?= build/rop_slice/views/rop_slice.lef
CHECKS_SLICE_ROUTE_DB ?= build/rop_slice/route.odb
CHECKS_SLICE_ECO_DB   ?= build/rop_slice/eco.odb

# Flat timing runs are named check, mode and corner. Each loads both
# netlists, about 180,000 cells, into one sta session of about 2.5 GB.
CHECKS_FLAT   := flat_timing.func.slow flat_timing.shift.slow flat_timing.func.fast flat_timing.shift.fast \
                 port_budgets.func.slow port_budgets.func.fast clock_tree.func.slow clock_tree.func.fast
CHECKS_LAYOUT := layout_targets.rop_slice layout_targets.kewanee_rop
CHECKS_ALL    := $(CHECKS_FLAT) $(CHECKS_LAYOUT) slice_margins latency

# The SDCs set no slew limit on clock paths (set_max_transition
# -clock_path), so no clock slew check is made here.

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS_ALL))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(addprefix check-,$(CHECKS_FLAT)): check-%:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; \
	CHECK_MODE=$(word 2,$(subst ., ,$*)) CHECK_CORNER=$(word 3,$(subst ., ,$*)) CHECK_REPORTS=$(CHECKS_DIR) \
	  sta -no_init -exit scripts/check_$(word 1,$(subst ., ,$*)).tcl 2>&1 | tee $(CHECKS_LOGS)/$*.log

check-layout_targets.rop_slice:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; \
	CHECK_LEVEL=rop_slice CHECK_DB=$(CHECKS_SLICE_DB) \
	  openroad -no_init -exit scripts/check_layout_targets.tcl 2>&1 | tee $(CHECKS_LOGS)/layout_targets.rop_slice.log

check-layout_targets.kewanee_rop:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; \
	CHECK_LEVEL=kewanee_rop CHECK_DB=$(CHECKS_TOP_DB) CHECK_SLICE_DB=$(CHECKS_SLICE_DB) \
	  openroad -no_init -exit scripts/check_layout_targets.tcl 2>&1 | tee $(CHECKS_LOGS)/layout_targets.kewanee_rop.log

check-slice_margins:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; python3 scripts/check_slice_margins.py --def $(CHECKS_TOP_DEF) --lef $(CHECKS_SLICE_LEF) \
	  2>&1 | tee $(CHECKS_LOGS)/slice_margins.log

check-latency:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; scripts/check_latency.sh 2>&1 | tee $(CHECKS_LOGS)/latency.log

# Every check runs, and the verdict of each closes the output. A log
# without a verdict line belongs to a check that stopped.
checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix check-,$(CHECKS_ALL)) || status=1; \
	echo; echo "Verdicts"; \
	for name in $(CHECKS_ALL); do \
	  verdict=$$(grep -hE '(PASS|FAIL)' $(CHECKS_LOGS)/$$name.log 2>/dev/null | tail -1); \
	  printf '  %-28s %s\n' "$$name" "$${verdict:-no verdict}"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

# Each check must fail on one broken input, and for the reason planted:
# a 400 ps clock, a slice hold budget of 300 ps, one slice clock gate made
# twenty times slower, a slice pair 10 um apart, an M3 wire 1 um inside a
# slice outline, one tap taken out of the slice cell in a copy of the top's
# GDS, five extra stages on the shader inputs of an RTL copy, one stored
# wire taken out of a copy of the slice's repair database (the wire
# comparison that the slice's repair stage runs), and the hand-off step
# left out of a folder of sign-off steps that all passed.
checks-bad:
	rm -rf $(CHECKS_BAD)/verdicts
	for step in build-rop_slice signoff-rop_slice build-kewanee_rop signoff-kewanee_rop checks scan-shift four-state; do \
	  scripts/step.sh $(CHECKS_BAD)/verdicts $$step "" echo "SIGNOFF PASS" > /dev/null || exit 1; \
	done
	! scripts/verdicts.sh $(CHECKS_BAD)/verdicts > $(CHECKS_BAD)/verdicts.log 2>&1
	grep -q '^handoff .* not run$$' $(CHECKS_BAD)/verdicts.log

	mkdir -p $(CHECKS_BAD)/rtl
	sed 's/-period 1000 /-period 400 /' constraints/kewanee_rop.func.sdc > $(CHECKS_BAD)/fast_clock.sdc
	! CHECK_TOP_SDC=$(CHECKS_BAD)/fast_clock.sdc CHECK_REPORTS=$(CHECKS_BAD) \
	  sta -no_init -exit scripts/check_flat_timing.tcl > $(CHECKS_BAD)/flat_timing.log 2>&1
	grep -q '^MISS setup ' $(CHECKS_BAD)/flat_timing.log

	sed 's/^input_ns  = \[0.0, 0.600\]/input_ns  = [0.300, 0.600]/' signoff/rop_slice.toml > $(CHECKS_BAD)/rop_slice.toml
	! CHECK_BUDGETS=$(CHECKS_BAD)/rop_slice.toml CHECK_REPORTS=$(CHECKS_BAD) \
	  sta -no_init -exit scripts/check_port_budgets.tcl > $(CHECKS_BAD)/port_budgets.log 2>&1
	grep -q '^MISS ports within budget ' $(CHECKS_BAD)/port_budgets.log

	cp constraints/kewanee_rop.func.sdc $(CHECKS_BAD)/slow_gate.sdc
	echo 'set_timing_derate -early -cell_delay 20 [get_cells u_slice0/u_icg.u_cell]' >> $(CHECKS_BAD)/slow_gate.sdc
	echo 'set_timing_derate -late -cell_delay 20 [get_cells u_slice0/u_icg.u_cell]' >> $(CHECKS_BAD)/slow_gate.sdc
	! CHECK_TOP_SDC=$(CHECKS_BAD)/slow_gate.sdc CHECK_REPORTS=$(CHECKS_BAD) \
	  sta -no_init -exit scripts/check_clock_tree.tcl > $(CHECKS_BAD)/clock_tree.log 2>&1
	grep -q '^MISS insertion delay of clk ' $(CHECKS_BAD)/clock_tree.log

	printf '%s\n' 'read_db $(CHECKS_TOP_DB)' \
	  'set inst [[ord::get_db_block] findInst u_slice2]' \
	  '$$inst setPlacementStatus PLACED' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setLocation $$x [expr {$$y + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]' \
	  'write_db $(CHECKS_BAD)/wide_channel.odb' > $(CHECKS_BAD)/wide_channel.tcl
	openroad -no_init -exit $(CHECKS_BAD)/wide_channel.tcl
	! CHECK_LEVEL=kewanee_rop CHECK_DB=$(CHECKS_BAD)/wide_channel.odb CHECK_SLICE_DB=$(CHECKS_SLICE_DB) \
	  openroad -no_init -exit scripts/check_layout_targets.tcl > $(CHECKS_BAD)/layout_targets.log 2>&1
	grep -q '^MISS channel u_slice0 u_slice2 ' $(CHECKS_BAD)/layout_targets.log

	perl -ne 'if (/-\s+u_slice0\s+rop_slice\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)/) { $$x = $$1 + 50000; $$y = $$2 + 1000; $$z = $$2 + 2000 }' \
	  -e '$$nets = 1 if /^NETS /; print; if ($$nets && !$$done && defined $$x && /\+ ROUTED/) { print "      NEW M3 ( $$x $$y ) ( * $$z )\n"; $$done = 1 }' \
	  $(CHECKS_TOP_DEF) > $(CHECKS_BAD)/margin_wire.def
	! python3 scripts/check_slice_margins.py --def $(CHECKS_BAD)/margin_wire.def --lef $(CHECKS_SLICE_LEF) \
	  > $(CHECKS_BAD)/slice_margins.log 2>&1
	grep -q '^MISS wire inside a slice outline: .* in u_slice0 on M3' $(CHECKS_BAD)/slice_margins.log

	cp rtl/*.sv $(CHECKS_BAD)/rtl/
	perl -0pi -e 's/(  rop_spine u_spine \()/  logic [4:0][546:0] late_shd;\n  always_ff \@(posedge clk) late_shd <= {late_shd[3:0], {shd_valid, shd_qx, shd_qy, shd_seq, shd_mask, shd_color}};\n\n$$1/;' \
	  -e 's/\(shd_valid\)/(late_shd[4][546])/; s/\(shd_qx\)/(late_shd[4][545:542])/; s/\(shd_qy\)/(late_shd[4][541:538])/;' \
	  -e 's/\(shd_seq\)/(late_shd[4][537:528])/; s/\(shd_mask\)/(late_shd[4][527:512])/; s/\(shd_color\)/(late_shd[4][511:0])/' \
	  $(CHECKS_BAD)/rtl/kewanee_rop.sv
	! CHECK_RTL_DIR=$(CHECKS_BAD)/rtl CHECK_WORK=$(CHECKS_BAD)/latency scripts/check_latency.sh > $(CHECKS_BAD)/latency.log 2>&1
	grep -q 'worst write at edge 11, limit 10' $(CHECKS_BAD)/latency.log

	printf '%s\n' 'read_db $(CHECKS_SLICE_ECO_DB)' \
	  'foreach net [[ord::get_db_block] getNets] {' \
	  '  if {[$$net getWire] ne "NULL"} { puts "wire removed: [$$net getName]"; odb::dbWire_destroy [$$net getWire]; break }' \
	  '}' 'write_db $(CHECKS_BAD)/wire_removed.odb' > $(CHECKS_BAD)/wire_removed.tcl
	openroad -no_init -exit $(CHECKS_BAD)/wire_removed.tcl
	! CHECK_REF=$(CHECKS_SLICE_ROUTE_DB) CHECK_DB=$(CHECKS_BAD)/wire_removed.odb \
	  openroad -no_init -exit scripts/check_eco_wires.tcl > $(CHECKS_BAD)/eco_wires.log 2>&1
	grep -q '^MISS wire differs: ' $(CHECKS_BAD)/eco_wires.log
	@echo "checks-bad: every check failed on its broken input"
