# ============================================================================
# Makefile : build, check and sign-off targets of Kewanee-ROP
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CORES ?= 4

.PHONY: all ci bench mutants early early-slice early-top four-state model picture picture-top picture-place picture-place-top clean
.DEFAULT_GOAL := ci

all: rop_slice-place kewanee_rop-place

# The top is placed, given its tree and routed on the abstract of the
# slice's clock tree (flow/kewanee_rop.mk), and repaired and finished on the
# views of the routed slice, which its sign-off and the flat checks read
# too. Built on the clock-tree abstract to the end (top run 10), the top was
# balanced and repaired against a slice tree about 25 ps longer at the slow
# corner than the routed one, and missed the flat checks with the routed
# slice; the abstract now models the tree's wires as the clock-tree stage
# does (flow/rop_slice/abstract.tcl), and a top built so passed every flat
# check with the routed slice (top run 17, variant B). CI builds no routed
# slice and takes the abstract of the placed slice instead.
ROP_SLICE_VIEWS ?= build/rop_slice/views
ROP_SLICE_PLAN_VIEWS ?= build/rop_slice/abstract
ROP_SLICE_FINAL_VIEWS := build/rop_slice/views

include flow/rop_slice.mk
include flow/kewanee_rop.mk
include tb/verify.mk
include flow/checks.mk
include flow/handoff.mk

$(ROP_SLICE_VIEWS)/rop_slice_slow.lib $(ROP_SLICE_VIEWS)/rop_slice_fast.lib: $(ROP_SLICE_VIEWS)/rop_slice.lef ;
$(ROP_SLICE_PLAN_VIEWS)/rop_slice_slow.lib $(ROP_SLICE_PLAN_VIEWS)/rop_slice_fast.lib: $(ROP_SLICE_PLAN_VIEWS)/rop_slice.lef ;
$(KEWANEE_ROP_BUILD)/synth.v: $(KEWANEE_ROP_BUILD)/synth.odb ;

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Both levels run the top's bench; the slice is tested where it stands.
# The slice clock enable assertion looks inside the top, which a sign-off
# bench may not, so its runs are built separately and follow.
bench:
	signoff run signoff/kewanee_rop.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_kewanee_rop
	signoff run signoff/rop_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_rop_slice
	$(MAKE) --no-print-directory gate-hold
	$(MAKE) --no-print-directory gate-hold-bad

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
	signoff run signoff/kewanee_rop.toml --early $< -D slice_views=$(ROP_SLICE_VIEWS) -j $(SIGNOFF_CORES) --out build/signoff/early_kewanee_rop

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and its views, then judged: signoff on the
# slice before the top, and the project's own scripts. Steps that do not
# depend on each other run side by side: the top's placement and route on
# the slice's clock-tree abstract beside the slice's own route, the slice's
# sign-off beside the top's repair and final stages, and the checks, scan
# shift and hand-off (which reads the checks' results) beside the top's
# sign-off. The four-state runs read only the RTL and start at once. The two
# sign-off runs never overlap, because the top's reads the slice's report
# and the two together once ran the machine out of memory.
#
# The top's sign-off spends most of its time on DRC windows, one per job,
# so it takes six jobs. With four it peaked at 28 GB, in the equivalence
# proofs at its start.
VERDICTS          := build/verdicts
SIGNOFF_JOBS      := 4
SIGNOFF_TOP_CORES := 6
# Extra arguments of both sign-off runs. make release passes --release (the
# whole run, with nothing allowed to stay open). signoff refuses --record
# beside --release ("CI and releases compare figures with the record"), so
# the figures of runs/signoff.csv are written by a run of their own.
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_STEPS     := abstract-rop_slice build-rop_slice signoff-rop_slice route-kewanee_rop build-kewanee_rop \
                     signoff-kewanee_rop checks scan-shift four-state handoff

.PHONY: signoff release views verdict-clean $(addprefix step-,$(SIGNOFF_STEPS))

views: rop_slice-views kewanee_rop-views

verdict-clean:
	rm -rf $(VERDICTS)
	mkdir -p $(VERDICTS)

signoff: verdict-clean
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS))
	scripts/verdicts.sh $(VERDICTS)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release

# Step commands
# The sub-make is named indirectly, so that make -n only lists the steps.
SUBMAKE = $(MAKE) --no-print-directory

step_abstract-rop_slice  = $(SUBMAKE) rop_slice-abstract
step_build-rop_slice     = $(SUBMAKE) rop_slice-gds rop_slice-views
step_route-kewanee_rop   = $(SUBMAKE) kewanee_rop-route
step_signoff-rop_slice   = signoff run signoff/rop_slice.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/rop_slice
step_build-kewanee_rop   = $(SUBMAKE) kewanee_rop-gds kewanee_rop-views
step_signoff-kewanee_rop = signoff run signoff/kewanee_rop.toml $(SIGNOFF_RUN_FLAGS) -D slice_views=$(ROP_SLICE_FINAL_VIEWS) \
                           -j $(SIGNOFF_TOP_CORES) --out build/signoff/kewanee_rop
step_checks              = $(SUBMAKE) -k checks checks-bad
step_scan-shift          = $(SUBMAKE) scan-shift
step_four-state          = $(SUBMAKE) four-state four-state-bad
step_handoff             = $(SUBMAKE) handoff handoff-bad

# Step order
# A step waits for every step that it names. It runs only if those before
# the bar passed, and is otherwise recorded as failed without running. The
# top's sign-off reads the slice's sign-off report whatever its verdict.
step-abstract-rop_slice:
step-build-rop_slice:     step-abstract-rop_slice
step-signoff-rop_slice:   step-build-rop_slice
step-route-kewanee_rop:   step-abstract-rop_slice
step-build-kewanee_rop:   step-build-rop_slice step-route-kewanee_rop
step-signoff-kewanee_rop: step-build-kewanee_rop | step-signoff-rop_slice
step-checks:              step-build-kewanee_rop
step-scan-shift:          step-build-kewanee_rop
step-four-state:
step-handoff:             step-build-kewanee_rop step-checks

$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	scripts/step.sh $(VERDICTS) $* "$(patsubst step-%,%,$^)" $(step_$*)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The slice is taken through placement, the top through synthesis. The
# mutant run and the flow share the machine, so CI runs make -j 3 to take them side by side.

# The top's synthesis reads only the slice's pins from its abstract, so CI
# writes the abstract from the placed slice and builds no slice clock tree
# or route.
CI_TARGETS := bench coverage mutants early check-floorplan check-floorplan-bad

# The views' file names are given on the command line too, since this make
# exports the routed slice's to the sub-make's environment.
CI_SLICE_VIEWS := build/rop_slice/abstract
CI_SLICE_NAMES := ROP_SLICE_VIEWS=$(CI_SLICE_VIEWS) ROP_SLICE_PLAN_VIEWS=$(CI_SLICE_VIEWS) ROP_SLICE_LEF=$(CI_SLICE_VIEWS)/rop_slice.lef \
                  ROP_SLICE_LIB_SLOW=$(CI_SLICE_VIEWS)/rop_slice_slow.lib \
                  ROP_SLICE_LIB_FAST=$(CI_SLICE_VIEWS)/rop_slice_fast.lib \
                  ROP_SLICE_LIB_TYPICAL=$(CI_SLICE_VIEWS)/rop_slice_typical.lib

ci:
	$(MAKE) --no-print-directory ROP_SLICE_ABSTRACT_SOURCE=place $(CI_SLICE_NAMES) $(CI_TARGETS)

clean:
	rm -rf build/rop_slice build/kewanee_rop build/signoff build/model

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/img/rop_slice_final.png and doc/img/kewanee_rop_final.png are written
# by these targets, each from the DEF that its level's final stage writes,
# which is not rebuilt here.
picture:
	test -s $(ROP_SLICE_BUILD)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(ROP_SLICE_BUILD)/final.def -rd png=doc/img/rop_slice_final.png \
	  -rd size=800x700

picture-top:
	test -s $(KEWANEE_ROP_BUILD)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(KEWANEE_ROP_BUILD)/final.def -rd png=doc/img/kewanee_rop_final.png \
	  -rd lefs="$(ROP_SLICE_LEF)" -rd size=900x660

# doc/img/rop_slice_place.png and doc/img/kewanee_rop_place.png are written
# by these targets from each level's placed database, which is not rebuilt
# here.
picture-place:
	test -s $(ROP_SLICE_BUILD)/place.odb
	DEF_DB=$(ROP_SLICE_BUILD)/place.odb DEF_OUT=$(ROP_SLICE_BUILD)/place.def openroad -no_init -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(ROP_SLICE_BUILD)/place.def -rd png=doc/img/rop_slice_place.png \
	  -rd size=800x600

picture-place-top:
	test -s $(KEWANEE_ROP_BUILD)/place.odb
	DEF_DB=$(KEWANEE_ROP_BUILD)/place.odb DEF_OUT=$(KEWANEE_ROP_BUILD)/place.def openroad -no_init -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(KEWANEE_ROP_BUILD)/place.def -rd png=doc/img/kewanee_rop_place.png \
	  -rd lefs="$(ROP_SLICE_LEF)" -rd size=900x640
