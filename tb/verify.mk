# ============================================================================
# verify.mk : coverage, scan shift, four-state and gate-hold targets
# ============================================================================

# The stage databases are named as the flow fragments name them, so those
# fragments must be included ahead of this one.
VERIFY_CORES     ?= 4
VERIFY_SLICE      = $(or $(ROP_SLICE_BUILD),build/rop_slice)
VERIFY_TOP        = $(or $(KEWANEE_ROP_BUILD),build/kewanee_rop)
SCAN_SHIFT_BUILD ?= build/scan_shift

.PHONY: coverage coverage-slice coverage-top scan-shift scan-shift-slice scan-shift-top scan-shift-bad \
        four-state-bad gate-hold gate-hold-bad

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

coverage: coverage-top coverage-slice

coverage-top:
	signoff run signoff/kewanee_rop.toml --only coverage -j $(VERIFY_CORES) --out build/signoff/coverage_kewanee_rop

coverage-slice:
	signoff run signoff/rop_slice.toml --only coverage -j $(VERIFY_CORES) --out build/signoff/coverage_rop_slice

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: scan-shift-slice scan-shift-top scan-shift-bad

scan-shift-slice: $(VERIFY_SLICE)/final.odb
	scripts/scan_shift.sh rop_slice

scan-shift-top: $(VERIFY_TOP)/final.odb $(VERIFY_SLICE)/final.odb
	scripts/scan_shift.sh kewanee_rop

# The scan enable of one slice flop is tied low in a copy of the netlist,
# and the simulation must then fail on a chain.
scan-shift-bad: $(VERIFY_SLICE)/final.odb
	mkdir -p $(SCAN_SHIFT_BUILD)/bad
	python3 scripts/scan_shift.py break --netlist $(VERIFY_SLICE)/final.v --out $(SCAN_SHIFT_BUILD)/bad/rop_slice.v
	if SCAN_SHIFT_NETLISTS=$(SCAN_SHIFT_BUILD)/bad/rop_slice.v SCAN_SHIFT_DIR=$(SCAN_SHIFT_BUILD)/bad/run \
	   scripts/scan_shift.sh rop_slice > $(SCAN_SHIFT_BUILD)/bad/run.log; then \
	  echo "SCAN_SHIFT FAIL: the broken netlist passed"; exit 1; \
	fi
	grep -q "^SCAN_SHIFT FAIL chain" $(SCAN_SHIFT_BUILD)/bad/run.log || \
	  { cat $(SCAN_SHIFT_BUILD)/bad/run.log; echo "SCAN_SHIFT FAIL: the broken netlist failed for another reason"; exit 1; }
	@echo "scan-shift-bad: the broken chain was found"

# ----------------------------------------------------------------------------
# Four-state check on a bad input
# ----------------------------------------------------------------------------

four-state-bad:
	if FOUR_STATE_DIR=build/four_state_bad scripts/four_state.sh --inject > build/four_state_bad.log; then \
	  echo "FOUR_STATE FAIL: the injected unknown passed"; exit 1; \
	fi
	grep -q "FOUR_STATE FAIL.*rast_ready" build/four_state_bad.log || \
	  { cat build/four_state_bad.log; echo "FOUR_STATE FAIL: the injected run failed for another reason"; exit 1; }
	@echo "four-state-bad: the injected unknown was found"

# ----------------------------------------------------------------------------
# Slice clock enable assertion
# ----------------------------------------------------------------------------

GATE_HOLD_BAD ?= build/gate_hold_bad

gate-hold:
	GATE_HOLD_JOBS=$(VERIFY_CORES) scripts/gate_hold.sh

# On this RTL the gate first closes under an isolated beat at TRAFFIC_HOLD = 2,
# when the beat's decision stage loses its write edge. Every value from 3 up
# holds, so the broken copy is built with 2.
gate-hold-bad:
	mkdir -p $(GATE_HOLD_BAD)
	if GATE_HOLD_JOBS=$(VERIFY_CORES) GATE_HOLD_DIR=$(GATE_HOLD_BAD) \
	   scripts/gate_hold.sh --hold 2 isolated_beat > $(GATE_HOLD_BAD)/run.log 2>&1; then \
	  cat $(GATE_HOLD_BAD)/run.log; echo "GATE_HOLD FAIL: the short hold passed"; exit 1; \
	fi
	grep -q "Assertion failed.*GATE_HOLD FAIL slice" $(GATE_HOLD_BAD)/run.log || \
	  { cat $(GATE_HOLD_BAD)/run.log; echo "GATE_HOLD FAIL: the short hold failed for another reason"; exit 1; }
	grep "Assertion failed" $(GATE_HOLD_BAD)/run.log | head -1
	@echo "gate-hold-bad: the assertion fired"
