# ============================================================================
# Makefile : build, check and sign-off targets of Kewanee-ROP
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CORES ?= 4

.PHONY: all ci bench mutants early early-slice early-top four-state model picture clean
.DEFAULT_GOAL := ci

all: rop_slice-place kewanee_rop-place

# The top reads the slice views where the slice flow writes them.
ROP_SLICE_VIEWS := build/rop_slice/abstract

include flow/rop_slice.mk
include flow/kewanee_rop.mk
include tb/verify.mk

$(ROP_SLICE_VIEWS)/rop_slice_slow.lib $(ROP_SLICE_VIEWS)/rop_slice_fast.lib: $(ROP_SLICE_VIEWS)/rop_slice.lef ;
$(KEWANEE_ROP_BUILD)/synth.v: $(KEWANEE_ROP_BUILD)/synth.odb ;

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Both levels run the top's bench; the slice is tested where it stands.
bench:
	signoff run signoff/kewanee_rop.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_kewanee_rop
	signoff run signoff/rop_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_rop_slice

mutants:
	signoff run signoff/kewanee_rop.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_kewanee_rop

four-state:
	scripts/four_state.sh

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early: early-slice early-top

early-slice: $(ROP_SLICE_BUILD)/place.odb
	signoff run signoff/rop_slice.toml --early $< -j $(SIGNOFF_CORES) --out build/signoff/early_rop_slice

early-top: $(KEWANEE_ROP_BUILD)/synth.v
	signoff run signoff/kewanee_rop.toml --early $< -j $(SIGNOFF_CORES) --out build/signoff/early_kewanee_rop

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The slice is taken through placement, the top through synthesis. The
# mutant run and the flow share the machine, so CI runs make -j 3 to take them side by side.
ci: bench coverage mutants early check-floorplan check-floorplan-bad

clean:
	rm -rf build/rop_slice build/kewanee_rop build/signoff build/model

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/img/rop_slice_place.png is written by this target.
picture: $(ROP_SLICE_BUILD)/place.odb
	printf '%s\n' 'read_db $<' 'write_def $(ROP_SLICE_BUILD)/place.def' > $(ROP_SLICE_BUILD)/picture.tcl
	openroad -no_init -exit $(ROP_SLICE_BUILD)/picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(ROP_SLICE_BUILD)/place.def -rd png=doc/img/rop_slice_place.png
