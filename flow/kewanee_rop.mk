# ============================================================================
# kewanee_rop.mk : flow stages of the top level
# ============================================================================

KEWANEE_ROP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KEWANEE_ROP_BUILD := $(KEWANEE_ROP_ROOT)/build/kewanee_rop
KEWANEE_ROP_FLOW  := $(KEWANEE_ROP_ROOT)/flow/kewanee_rop

include $(KEWANEE_ROP_ROOT)/flow/common/dont_use.mk
include $(KEWANEE_ROP_ROOT)/flow/common/stamps.mk

FLOW_HOME    ?= /opt/orfs/flow
KEWANEE_CORES = 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The slice's own files stay out: its Liberty view stands in for it.
KEWANEE_ROP_RTL ?= $(KEWANEE_ROP_ROOT)/rtl/rop_pkg.sv \
                   $(filter-out %/rop_pkg.sv %/rop_slice.sv %/rop_icg.sv $(KEWANEE_ROP_ROOT)/rtl/rop_slice_% \
                                $(KEWANEE_ROP_ROOT)/rtl/rop_rf_%,$(sort $(wildcard $(KEWANEE_ROP_ROOT)/rtl/*.sv)))

ROP_SLICE_VIEWS    ?= $(KEWANEE_ROP_ROOT)/build/rop_slice/views
ROP_SLICE_LEF      ?= $(ROP_SLICE_VIEWS)/rop_slice.lef
ROP_SLICE_LIB_SLOW ?= $(ROP_SLICE_VIEWS)/rop_slice_slow.lib
ROP_SLICE_LIB_FAST ?= $(ROP_SLICE_VIEWS)/rop_slice_fast.lib
ROP_SLICE_LIB_TYPICAL ?= $(ROP_SLICE_VIEWS)/rop_slice_typical.lib
ROP_SLICE_GDS      ?= $(KEWANEE_ROP_ROOT)/build/rop_slice/final.gds

# The stages up to the route time the slices through the slice's clock-tree
# abstract, so that the top is placed and routed while the slice itself is
# routed. Its LEF has the final view's outline, pins and obstructions (the
# whole of M1 to M5), since the slice's pins are fixed at its floorplan.
# The repair stage and every stage after it time the slices through the
# final views.
ROP_SLICE_PLAN_VIEWS    ?= $(KEWANEE_ROP_ROOT)/build/rop_slice/abstract
ROP_SLICE_PLAN_LEF      ?= $(ROP_SLICE_PLAN_VIEWS)/rop_slice.lef
ROP_SLICE_PLAN_LIB_SLOW ?= $(ROP_SLICE_PLAN_VIEWS)/rop_slice_slow.lib
ROP_SLICE_PLAN_LIB_FAST ?= $(ROP_SLICE_PLAN_VIEWS)/rop_slice_fast.lib
KEWANEE_PLAN = ROP_SLICE_LEF=$(ROP_SLICE_PLAN_LEF) ROP_SLICE_LIB_SLOW=$(ROP_SLICE_PLAN_LIB_SLOW) \
               ROP_SLICE_LIB_FAST=$(ROP_SLICE_PLAN_LIB_FAST)

KEWANEE_ROP_SDC    := $(KEWANEE_ROP_ROOT)/constraints/kewanee_rop.func.sdc \
                      $(KEWANEE_ROP_ROOT)/constraints/kewanee_rop.shift.sdc
KEWANEE_ROP_COMMON := $(call stamped,$(KEWANEE_ROP_FLOW)/settings.tcl $(KEWANEE_ROP_FLOW)/load.tcl \
                      $(KEWANEE_ROP_FLOW)/query.tcl $(KEWANEE_ROP_ROOT)/flow/common/session.tcl $(KEWANEE_ROP_SDC))

export KEWANEE_ROP_ROOT KEWANEE_ROP_BUILD KEWANEE_ROP_RTL
export ROP_SLICE_LEF ROP_SLICE_LIB_SLOW ROP_SLICE_LIB_FAST ROP_SLICE_LIB_TYPICAL

# The flow's own Makefile runs its synthesis recipe once for each of two
# targets when it inherits parallel jobs, and the two runs then corrupt each
# other's files, so it is called with one job.
KEWANEE_ORFS = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(KEWANEE_ROP_FLOW)/config.mk \
               WORK_HOME=$(KEWANEE_ROP_BUILD)/orfs \
               NUM_CORES=$(KEWANEE_CORES) \
               DONT_USE_CELLS="$(ROP_SYNTH_DONT_USE)"

KEWANEE_OPENROAD = cd $(KEWANEE_ROP_ROOT) && openroad -exit -no_init -threads $(KEWANEE_CORES) -log
KEWANEE_PLAN_OPENROAD = cd $(KEWANEE_ROP_ROOT) && $(KEWANEE_PLAN) openroad -exit -no_init -threads $(KEWANEE_CORES) -log

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: kewanee_rop kewanee_rop-synth kewanee_rop-floorplan kewanee_rop-scan
.PHONY: kewanee_rop-pdn kewanee_rop-place kewanee_rop-congestion
.PHONY: kewanee_rop-cts kewanee_rop-route kewanee_rop-eco kewanee_rop-final kewanee_rop-gds kewanee_rop-views
.PHONY: kewanee_rop-check kewanee_rop-check-bad kewanee_rop-clean

kewanee_rop: kewanee_rop-place

kewanee_rop-synth:     $(KEWANEE_ROP_BUILD)/synth.odb
kewanee_rop-floorplan: $(KEWANEE_ROP_BUILD)/floorplan.odb
kewanee_rop-scan:      $(KEWANEE_ROP_BUILD)/scan.odb
kewanee_rop-pdn:       $(KEWANEE_ROP_BUILD)/pdn.odb
kewanee_rop-place:     $(KEWANEE_ROP_BUILD)/place.odb
kewanee_rop-cts:       $(KEWANEE_ROP_BUILD)/cts.odb
kewanee_rop-route:     $(KEWANEE_ROP_BUILD)/route.odb
kewanee_rop-eco:       $(KEWANEE_ROP_BUILD)/eco.odb
kewanee_rop-final:     $(KEWANEE_ROP_BUILD)/final.odb
kewanee_rop-gds:       $(KEWANEE_ROP_BUILD)/final.gds
kewanee_rop-views:     $(KEWANEE_ROP_BUILD)/views/kewanee_rop.lef

$(KEWANEE_ROP_BUILD)/synth.odb: $(call stamped,$(KEWANEE_ROP_RTL) $(KEWANEE_ROP_FLOW)/config.mk \
                                $(KEWANEE_ROP_ROOT)/flow/common/platform.mk $(KEWANEE_ROP_ROOT)/flow/common/dont_use.mk) \
                                $(ROP_SLICE_PLAN_LEF) $(ROP_SLICE_PLAN_LIB_SLOW)
	mkdir -p $(KEWANEE_ROP_BUILD)/logs
	rm -rf $(KEWANEE_ROP_BUILD)/orfs
	$(KEWANEE_ORFS) ROP_SLICE_LEF=$(ROP_SLICE_PLAN_LEF) ROP_SLICE_LIB_SLOW=$(ROP_SLICE_PLAN_LIB_SLOW) synth
	cp $(KEWANEE_ROP_BUILD)/orfs/results/asap7/kewanee_rop/base/1_2_yosys.v $(KEWANEE_ROP_BUILD)/synth.v
	cp $(KEWANEE_ROP_BUILD)/orfs/reports/asap7/kewanee_rop/base/synth_stat.txt $(KEWANEE_ROP_BUILD)/synth_stat.txt
	cp $(KEWANEE_ROP_BUILD)/orfs/results/asap7/kewanee_rop/base/1_synth.odb $@

$(KEWANEE_ROP_BUILD)/floorplan.odb: $(KEWANEE_ROP_BUILD)/synth.odb $(call stamped,$(KEWANEE_ROP_FLOW)/floorplan.tcl) \
                                    $(KEWANEE_ROP_COMMON) $(ROP_SLICE_PLAN_LIB_FAST)
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/floorplan.log $(KEWANEE_ROP_FLOW)/floorplan.tcl
	test -s $@

$(KEWANEE_ROP_BUILD)/scan.odb: $(KEWANEE_ROP_BUILD)/floorplan.odb $(KEWANEE_ROP_COMMON) \
                               $(call stamped,$(KEWANEE_ROP_FLOW)/scan.tcl $(KEWANEE_ROP_FLOW)/guides.tcl \
                               $(KEWANEE_ROP_ROOT)/flow/scripts/scan_insert.tcl)
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/scan.log $(KEWANEE_ROP_FLOW)/scan.tcl
	test -s $@

$(KEWANEE_ROP_BUILD)/pdn.odb: $(KEWANEE_ROP_BUILD)/scan.odb $(call stamped,$(KEWANEE_ROP_FLOW)/pdn.tcl) $(KEWANEE_ROP_COMMON)
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/pdn.log $(KEWANEE_ROP_FLOW)/pdn.tcl
	test -s $@

# Stages from placement on time the slices through their abstract, so a new
# abstract starts the flow again from placement.
$(KEWANEE_ROP_BUILD)/place.odb: $(KEWANEE_ROP_BUILD)/pdn.odb $(call stamped,$(KEWANEE_ROP_FLOW)/place.tcl) $(KEWANEE_ROP_COMMON) \
                                $(ROP_SLICE_PLAN_LIB_SLOW) $(ROP_SLICE_PLAN_LIB_FAST)
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/place.log $(KEWANEE_ROP_FLOW)/place.tcl
	test -s $@

$(KEWANEE_ROP_BUILD)/cts.odb: $(KEWANEE_ROP_BUILD)/place.odb $(call stamped,$(KEWANEE_ROP_FLOW)/cts.tcl) $(KEWANEE_ROP_COMMON)
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/cts.log $(KEWANEE_ROP_FLOW)/cts.tcl
	test -s $@

# With the default allocator the detailed router grew past 15 GB in its
# first pass and the kernel stopped it. With jemalloc it peaked at 14.6 GB
# at four threads and gave memory back between passes. In make signoff the
# route runs beside the slice's detailed route (eight threads, about 11 GB),
# so it takes six threads, pinned so that it repeats exactly.
KEWANEE_ALLOCATOR    ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
KEWANEE_ROUTE_CORES   = 6

$(KEWANEE_ROP_BUILD)/route.odb: $(KEWANEE_ROP_BUILD)/cts.odb $(call stamped,$(KEWANEE_ROP_FLOW)/route.tcl) $(KEWANEE_ROP_COMMON)
	cd $(KEWANEE_ROP_ROOT) && $(KEWANEE_PLAN) LD_PRELOAD=$(KEWANEE_ALLOCATOR) openroad -exit -no_init -threads $(KEWANEE_ROUTE_CORES) \
	  -log $(KEWANEE_ROP_BUILD)/logs/route.log $(KEWANEE_ROP_FLOW)/route.tcl
	test -s $@

# Extraction drops the router's patches from the database, so the routed
# database is extracted in a session that writes nothing but the SPEF.
$(KEWANEE_ROP_BUILD)/route.spef: $(KEWANEE_ROP_BUILD)/route.odb $(call stamped,$(KEWANEE_ROP_ROOT)/flow/common/extract.tcl)
	cd $(KEWANEE_ROP_ROOT) && ROP_BUILD=$(KEWANEE_ROP_BUILD) ROP_EXTRACT_SOURCE=route \
	  openroad -exit -no_init -threads $(KEWANEE_CORES) -log $(KEWANEE_ROP_BUILD)/logs/extract_route.log \
	  flow/common/extract.tcl
	test -s $@

# Setup and slew left over after routing are repaired against the extracted
# parasitics, and only the changed nets are routed again. Where the swaps
# sufficed and nothing was routed again, every stored wire must equal the
# routed database's (scripts/check_eco_wires.tcl): under jemalloc the
# slice's swap session once damaged wires of unchanged nets. The stage runs
# with the system allocator, as the slice's does: on top run 11 under
# jemalloc, its detailed route stopped on a segmentation fault while reading
# a stored wire (dbTechLayer::getName in Parser::updateNetRouting), after
# the swaps and one split net. The stage's route costs as much as a full
# route in its first passes, so it takes eight threads, pinned so that it
# repeats exactly.
KEWANEE_ECO_CORES = 8

$(KEWANEE_ROP_BUILD)/eco.odb: $(KEWANEE_ROP_BUILD)/route.odb $(KEWANEE_ROP_BUILD)/route.spef $(KEWANEE_ROP_COMMON) \
                              $(ROP_SLICE_LIB_SLOW) $(ROP_SLICE_LIB_FAST) \
                              $(call stamped,$(KEWANEE_ROP_FLOW)/eco.tcl $(KEWANEE_ROP_FLOW)/eco_hold.tcl \
                              $(KEWANEE_ROP_ROOT)/flow/common/eco_route.tcl $(KEWANEE_ROP_ROOT)/scripts/check_eco_wires.tcl)
	cd $(KEWANEE_ROP_ROOT) && openroad -exit -no_init -threads $(KEWANEE_ECO_CORES) \
	  -log $(KEWANEE_ROP_BUILD)/logs/eco.log $(KEWANEE_ROP_FLOW)/eco.tcl
	test -s $@
	for round in 1 2 3; do \
	  cd $(KEWANEE_ROP_ROOT) && openroad -exit -no_init -threads $(KEWANEE_ECO_CORES) \
	    -log $(KEWANEE_ROP_BUILD)/logs/eco_hold_$$round.log $(KEWANEE_ROP_FLOW)/eco_hold.tcl || exit 1; \
	done
	if grep -q 'repair round with reroute left out' $(KEWANEE_ROP_BUILD)/logs/eco.log; then \
	  cd $(KEWANEE_ROP_ROOT) && CHECK_REF=$(KEWANEE_ROP_BUILD)/route.odb CHECK_DB=$(KEWANEE_ROP_BUILD)/eco.odb \
	    openroad -exit -no_init -threads $(KEWANEE_CORES) -log $(KEWANEE_ROP_BUILD)/logs/eco_wires.log \
	    scripts/check_eco_wires.tcl || { rm -f $(KEWANEE_ROP_BUILD)/eco.odb; exit 1; }; \
	else \
	  echo "eco wires: not compared, the repair round routed again"; \
	fi

$(KEWANEE_ROP_BUILD)/final.odb: $(KEWANEE_ROP_BUILD)/eco.odb $(call stamped,$(KEWANEE_ROP_FLOW)/final.tcl) $(KEWANEE_ROP_COMMON)
	$(KEWANEE_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/final.log $(KEWANEE_ROP_FLOW)/final.tcl
	test -s $@

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

# The slice GDS holds the register files as empty cells, as the kit ships
# no layout for them.
KEWANEE_PLATFORM = $(FLOW_HOME)/platforms/asap7
KEWANEE_VTS      = L R SL
KEWANEE_GDS_IN   = $(foreach vt,$(KEWANEE_VTS),$(KEWANEE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ROP_SLICE_GDS)
KEWANEE_LEFS     = $(KEWANEE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(KEWANEE_VTS),$(KEWANEE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ROP_SLICE_LEF)

$(KEWANEE_ROP_BUILD)/final.gds: $(KEWANEE_ROP_BUILD)/final.odb $(ROP_SLICE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KEWANEE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(KEWANEE_ROP_BUILD)/klayout.lyt --lef-files $(KEWANEE_LEFS) --reference-dir $(KEWANEE_ROP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kewanee_rop -rd in_def=$(KEWANEE_ROP_BUILD)/final.def \
	  -rd in_files="$(KEWANEE_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(KEWANEE_ROP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(KEWANEE_ROP_BUILD)/logs/gds.log 2>&1
	test -s $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(KEWANEE_ROP_BUILD)/views/kewanee_rop.lef: $(KEWANEE_ROP_BUILD)/final.odb $(call stamped,$(KEWANEE_ROP_FLOW)/views.tcl)
	mkdir -p $(KEWANEE_ROP_BUILD)/views
	for corner in slow typical fast; do \
	  cd $(KEWANEE_ROP_ROOT) && KEWANEE_CORNER=$$corner openroad -exit -no_init -threads $(KEWANEE_CORES) \
	    -log $(KEWANEE_ROP_BUILD)/logs/views_$$corner.log $(KEWANEE_ROP_FLOW)/views.tcl || exit 1; \
	done
	cp $(KEWANEE_ROP_BUILD)/final.v $(KEWANEE_ROP_BUILD)/views/kewanee_rop.v
	cp $(KEWANEE_ROP_BUILD)/final_slow.spef $(KEWANEE_ROP_BUILD)/views/kewanee_rop_slow.spef
	cp $(KEWANEE_ROP_BUILD)/final_fast.spef $(KEWANEE_ROP_BUILD)/views/kewanee_rop_fast.spef
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

kewanee_rop-congestion: $(KEWANEE_ROP_BUILD)/place.odb
	$(KEWANEE_PLAN_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/congestion.log $(KEWANEE_ROP_FLOW)/congestion.tcl

kewanee_rop-check: $(KEWANEE_ROP_BUILD)/place.odb
	$(KEWANEE_OPENROAD) $(KEWANEE_ROP_BUILD)/logs/check.log $(KEWANEE_ROP_ROOT)/scripts/check_floorplan_top.tcl

# The check must fail on a copy with one slice turned back to R0.
kewanee_rop-check-bad: $(KEWANEE_ROP_BUILD)/place.odb
	mkdir -p $(KEWANEE_ROP_BUILD)/bad
	printf '%s\n' 'read_db $<' \
	  'set inst [[ord::get_db_block] findInst u_slice1]' \
	  '$$inst setPlacementStatus PLACED' '$$inst setOrient R0' \
	  'write_db $(KEWANEE_ROP_BUILD)/bad/turned.odb' > $(KEWANEE_ROP_BUILD)/bad/turn.tcl
	openroad -no_init -exit $(KEWANEE_ROP_BUILD)/bad/turn.tcl
	cd $(KEWANEE_ROP_ROOT) && ! CHECK_ODB=$(KEWANEE_ROP_BUILD)/bad/turned.odb \
	  openroad -exit -no_init -log $(KEWANEE_ROP_BUILD)/logs/check_bad.log scripts/check_floorplan_top.tcl

kewanee_rop-clean:
	rm -rf $(KEWANEE_ROP_BUILD)
