# ============================================================================
# Makefile : Calistoga-ATR implementation flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

# Every run has its own folder, build/LEVEL/RUN, and a fixed thread count so
# that it repeats.
RUN       ?= main
THREADS   ?= 4
SLICE_RUN ?= $(RUN)
STAGE     ?= 3_place

# The platform's list is replaced here, because the platform sets it with '='.
# DFFHQx4 has no scan twin, so synthesis must leave it out.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         WORK_HOME=$(CURDIR)/build/$(1)/$(2) \
         PROJECT=$(CURDIR) \
         NUM_CORES=$(THREADS) \
         DONT_USE_CELLS="$(DONT_USE)" \
         SLICE_VIEWS=$(CURDIR)/build/atr_slice/$(SLICE_RUN)/results/asap7/atr_slice/base

# Finished stages are kept while their inputs' content is unchanged
stamp = SLICE_RUN=$(SLICE_RUN) STAMP_OPTIONS="$(DONT_USE)" flow/common/stamp.sh
stamped = $(stamp) restore $(1) $(2) && \
          $(call orfs,$(1),$(2)) $(3) && \
          $(stamp) record $(1) $(2)

SLICE_RESULTS = build/atr_slice/$(RUN)/results/asap7/atr_slice/base
TOP_RESULTS   = build/atr_top/$(RUN)/results/asap7/atr_top/base
SLICE_FINAL   = build/atr_slice/$(SLICE_RUN)/results/asap7/atr_slice/base

.PHONY: help
help:
	@echo "make slice-synth | slice-floorplan | slice-place | slice-cts | slice-abstract [RUN=name THREADS=4|8 STAGE=4_cts]"
	@echo "make top-synth   | top-floorplan   | top-place                      [RUN=name SLICE_RUN=name]"
	@echo "make ci          slice through placement, plan check, top synthesis, early sign-off"
	@echo "make early       signoff --early on every level of RUN"
	@echo "make check-plan  placed design against the floorplan and scan plan"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-place slice-global-place slice-cts slice-abstract slice-report \
        slice-views slice-views-only slice-route slice-final slice-step
slice-synth:
	$(call stamped,atr_slice,$(RUN),synth)

slice-floorplan:
	$(call stamped,atr_slice,$(RUN),floorplan)

slice-global-place:
	$(call stamped,atr_slice,$(RUN),$(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb)

slice-place:
	$(call stamped,atr_slice,$(RUN),place)

# The clock tree gives the abstract a real clock insertion delay, which a
# placed database cannot (its clock is one unbuffered net).
slice-cts:
	$(call stamped,atr_slice,$(RUN),cts)

# The top reads the slice as a LEF abstract and one Liberty view a corner.
# Each view is written in a session with that corner alone, because with
# both loaded the fast view takes the slow clock-to-output. Placed runs
# (CI) take the flow's own abstract of an earlier stage.
slice-abstract:
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=slow
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=fast
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=typ

slice-views: slice-final
	$(MAKE) slice-views-only

slice-views-only:
	for corner in slow fast typ; do \
	  $(call orfs,atr_slice,$(RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner CORNERS=$$corner || exit 1; \
	done

# Routing and the final database with its GDS
slice-route:
	$(call stamped,atr_slice,$(RUN),route)

slice-final:
	$(call stamped,atr_slice,$(RUN),finish)

# One stage again from the previous stage's database, whatever the files'
# dates (STEP = cts, grt, "5_2_route 5_3_fillcell 5_route 5_route.sdc",
# finish or gds)
slice-step:
	$(call orfs,atr_slice,$(RUN)) $(addprefix do-,$(STEP))
	$(stamp) record atr_slice $(RUN)

# Placed timing with scan_en held low, as sign-off reads it
slice-report:
	$(call orfs,atr_slice,$(RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing REPORT_ODB=$(CURDIR)/$(SLICE_RESULTS)/$(STAGE).odb \
	  REPORT_OUT=$(CURDIR)/build/atr_slice/$(RUN)/timing_$(STAGE).txt \
	  REPORT_UNITS="u_arbiter.* u_lower.* u_upper.* u_readout.* u_flat.* quad_* coef_*"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-report top-route top-final top-step
top-synth:
	$(call stamped,atr_top,$(RUN),synth)

top-floorplan:
	$(call stamped,atr_top,$(RUN),floorplan)

top-place:
	$(call stamped,atr_top,$(RUN),place)

top-route:
	$(call stamped,atr_top,$(RUN),route)

top-final:
	$(call stamped,atr_top,$(RUN),finish)

top-step:
	$(call orfs,atr_top,$(RUN)) $(addprefix do-,$(STEP))
	$(stamp) record atr_top $(RUN)

top-report:
	$(call orfs,atr_top,$(RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing REPORT_ODB=$(CURDIR)/$(TOP_RESULTS)/$(STAGE).odb \
	  REPORT_OUT=$(CURDIR)/build/atr_top/$(RUN)/timing_$(STAGE).txt \
	  REPORT_UNITS="u_ingest.* u_slot_table.* u_broadcast.* u_flat_store.* u_shd_buffer.* u_quad_queue*"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The layout picture is of STAGE. The floorplan picture (cell density,
# clock tree, worst setup path) is of the final database, read with
# sign-off's parasitics where sign-off's copy of the layout is that very
# database, else with the flow's own extraction. The congestion map is of
# the globally routed database. Each level's session is in
# build/pictures/LEVEL_RUN.
.PHONY: pictures slice-picture top-picture slice-floorplan-picture top-floorplan-picture \
        slice-congestion-picture top-congestion-picture
pictures: slice-picture top-picture slice-floorplan-picture top-floorplan-picture \
          slice-congestion-picture top-congestion-picture

slice-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SLICE_RESULTS)/$(STAGE).odb \
	  PICTURE_PNG=runs/$(RUN)_atr_slice_$(STAGE).png \
	  PICTURE_RESOLUTION=0.5 openroad -no_init -exit flow/common/picture.tcl

top-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULTS)/$(STAGE).odb \
	  PICTURE_PNG=runs/$(RUN)_atr_top_$(STAGE).png \
	  PICTURE_RESOLUTION=1.0 openroad -no_init -exit flow/common/picture.tcl

signoff_spef = $(firstword $(foreach folder,build/signoff/$(1)_$(RUN)_spef build/signoff/$(1), \
                 $(if $(shell cmp -s $(folder)/layout/final.odb $(2) && echo same),$(folder)/parasitics/SS.spef)))

# LEVEL, results folder, um a pixel, density bin in um
floorplan_picture = \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/build/pictures/$(1)_$(RUN) PROJECT=$(CURDIR) NUM_CORES=1 \
    SLICE_VIEWS=$(CURDIR)/$(SLICE_FINAL) \
    run RUN_SCRIPT=$(CURDIR)/flow/common/picture_floorplan.tcl RUN_LOG_NAME_STEM=picture_floorplan \
    PICTURE_ODB=$(CURDIR)/$(2)/6_final.odb \
    PICTURE_SPEF=$(CURDIR)/$(or $(call signoff_spef,$(1),$(2)/6_final.odb),$(2)/6_final.spef) \
    PICTURE_PARASITICS="$(if $(call signoff_spef,$(1),$(2)/6_final.odb),sign-off SPEF,flow SPEF)" \
    PICTURE_PNG=$(CURDIR)/runs/$(RUN)_$(1)_floorplan.png \
    PICTURE_VALUES=$(CURDIR)/build/pictures/$(1)_$(RUN)/density.csv \
    PICTURE_RESOLUTION=$(3) PICTURE_GRID=$(4) PICTURE_TITLE="$(1) $(RUN) 6_final"

slice-floorplan-picture:
	$(call floorplan_picture,atr_slice,$(SLICE_RESULTS),0.3,5)

top-floorplan-picture:
	$(call floorplan_picture,atr_top,$(TOP_RESULTS),0.6,10)

# The congestion maps are drawn coarser than the floorplan pictures,
# because their detail at each GCell makes a PNG of more than 400 kB.
congestion_picture = \
  mkdir -p build/pictures/$(1)_$(RUN) && \
  QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(2)/5_1_grt.odb \
    PICTURE_PNG=runs/$(RUN)_$(1)_congestion.png \
    PICTURE_VALUES=build/pictures/$(1)_$(RUN)/congestion.csv \
    PICTURE_RESOLUTION=$(3) PICTURE_TITLE="$(1) $(RUN) 5_1_grt" \
    openroad -no_init -threads 1 -exit flow/common/picture_congestion.tcl

slice-congestion-picture:
	$(call congestion_picture,atr_slice,$(SLICE_RESULTS),0.55)

top-congestion-picture:
	$(call congestion_picture,atr_top,$(TOP_RESULTS),1.1)

# ----------------------------------------------------------------------------
# ECO on a routed database
# ----------------------------------------------------------------------------
# Clock slew, pin slew, setup and hold repair on RUN's routed database, read with
# sign-off's own extraction of RUN (its parasitics check, run here in a
# folder of its own), into run ECO_RUN. The earlier stages of ECO_RUN are
# hard links to RUN's; the ECO writes 5_route.odb there, and finish and GDS
# follow. The views of the slice are then written from ECO_RUN
# (make slice-views-only RUN=ECO_RUN).
ECO_RUN         ?= $(RUN)e
ECO_CLOCK_SLEW  ?= 55
# Slew margin of the round's repair. Routing every net again lengthens
# untouched wires, and slice run r14e's full round at 5% left 23 pins up to
# 4% over, so a full round takes 15%. Held routing keeps those wires.
ECO_SLEW_MARGIN ?= $(if $(filter full,$(ECO_ROUTE)),15,5)
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
# Setup slack that hold repair must leave: run r13e's round read its own
# hold cells' path 31 ps better than sign-off did once it was routed
ECO_HOLD_SETUP_MARGIN ?= 30
# Port registers are brought within the port skew limit less this (ps)
ECO_SKEW_MARGIN ?= 10
# Repair passes after the changed nets' routing (eco_hold.tcl)
ECO_FIX_PASSES ?= 4
# File of nets to route again whole (the nets of a sign-off's routing markers)
ECO_RELEASE ?=
# Tcl of hand edits, sourced before the round's repairs
ECO_EDITS ?=
# ECO_ROUTE=swap mends the last hold misses by threshold-voltage swaps
# alone (eco_swap.tcl), with no wire changed and no routing.
# ECO_ROUTE=held routes the changed nets with every other wire held
# (eco_hold.tcl, then the splice); ECO_ROUTE=full routes every net again on
# its guides (eco_full_route.tcl), for a stepping whose frozen table allows
# it. The top's A0 round takes full: held routing left 119 corner-spacing
# markers between new and held wires (run r13e), and its repair passes
# did not converge on the A1 slice (r12a1).
ECO_ROUTE ?= held
ECO_MAX_PINS    ?= 0
# ECO_START=route starts again at the routing of the changed nets, and
# ECO_START=splice at taking them into the repaired database
ECO_START       ?= repair
# ECO_STOP=pre ends the round before the routing (and skips finish)
ECO_STOP        ?=
eco_args = ECO_IN=$(CURDIR)/build/$(1)/$(RUN)/results/asap7/$(1)/base/5_route.odb \
        ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(1)_$(RUN)_spef/parasitics \
        ECO_OUT=$(CURDIR)/build/$(1)/$(ECO_RUN)/results/asap7/$(1)/base/5_route.odb \
        ECO_REPORT=$(CURDIR)/build/$(1)/$(ECO_RUN)/eco.txt \
        ECO_REROUTE=$(wildcard $(CURDIR)/flow/$(1)/eco_reroute.txt) \
        ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
        ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_PINS=$(ECO_MAX_PINS) \
        ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) \
        ECO_FIX_PASSES=$(ECO_FIX_PASSES) ECO_RELEASE=$(if $(ECO_RELEASE),$(abspath $(ECO_RELEASE))) \
        ECO_EDITS=$(if $(ECO_EDITS),$(abspath $(ECO_EDITS)))
# Three sessions, so that the scratch routing has the memory to itself:
# repairs (eco.tcl), routing of the changed nets (eco_hold.tcl) and the
# splice (eco.tcl with ECO_START=splice), then finish and GDS.
eco_session = $(call orfs,$(1),$(ECO_RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl \
        RUN_LOG_NAME_STEM=$(3) $(call eco_args,$(1)) ECO_START=$(4)
eco = $(if $(filter repair,$(ECO_START)), \
        signoff run signoff/$(1).toml -D run=$(RUN) $(if $(filter atr_top,$(1)),-D slice_run=$(SLICE_RUN)) \
          --only parasitics --out build/signoff/$(1)_$(RUN)_spef && \
        rm -rf build/$(1)/$(ECO_RUN) && mkdir -p build/$(1)/$(ECO_RUN) && \
        cp -al build/$(1)/$(RUN)/results build/$(1)/$(ECO_RUN)/ && \
        find build/$(1)/$(ECO_RUN)/results \( -name '5_route*' -o -name '5_3_*' -o -name '6_*' \
          -o -name '$(1).lef' -o -name '$(1)_*.lib' -o -name '$(1)_clock_*.txt' \) -delete && \
        $(if $(filter swap,$(ECO_ROUTE)), \
          $(call eco_session,$(1),eco_swap,5_eco_swap,repair) &&, \
          $(call eco_session,$(1),eco,5_eco,repair) &&)) \
      $(if $(filter pre,$(ECO_STOP)),true, \
        $(if $(filter swap,$(ECO_ROUTE)),, \
        $(if $(filter full,$(ECO_ROUTE)), \
          $(call eco_session,$(1),eco_full_route,5_eco_route,route) &&, \
          $(if $(filter splice,$(ECO_START)),,$(call eco_session,$(1),eco_hold,5_eco_hold,route) &&) \
          $(call eco_session,$(1),eco,5_eco_splice,splice) &&)) \
        $(call orfs,$(1),$(ECO_RUN)) do-finish do-gds)

.PHONY: slice-eco top-eco
slice-eco:
	$(call eco,atr_slice)

# The top's A0 round routes every net again (ECO_ROUTE above)
top-eco: ECO_ROUTE = full
top-eco:
	$(call eco,atr_top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-plan check-reserve scan-sim xstate flat-timing early ci ci-flow signoff views bumps

# The slice of SLICE_RUN (default RUN) and the top of RUN, where it exists
check-plan:
	PLAN_LEVEL=atr_slice PLAN_ODB=$(SLICE_FINAL)/$(STAGE).odb PLAN_STAGE=$(STAGE) PLAN_CASE=$(CASE) PROJECT=$(CURDIR) \
	  openroad -no_init -exit -threads $(THREADS) flow/common/check_plan.tcl
	$(if $(wildcard $(TOP_RESULTS)/$(STAGE).odb), \
	  PLAN_LEVEL=atr_top PLAN_ODB=$(TOP_RESULTS)/$(STAGE).odb PLAN_STAGE=$(STAGE) PROJECT=$(CURDIR) \
	  openroad -no_init -exit -threads $(THREADS) flow/common/check_plan.tcl)

# Setup slack reserve on the arbiter's registers for the A1 stepping
check-reserve:
	FLOW_HOME=$(FLOW_HOME) RESERVE_ODB=$(SLICE_RESULTS)/$(STAGE).odb RESERVE_STAGE=$(STAGE) \
	  RESERVE_SPEF=$(if $(filter 6_final,$(STAGE)),$(SLICE_RESULTS)/6_final.spef) RESERVE_CASE=$(CASE) \
	  openroad -no_init -exit -threads $(THREADS) flow/common/check_reserve.tcl

# Shift through every chain of both levels, gate level. The scripts take
# at most four threads.
scan-sim:
	tests/scan/run.sh atr_slice $(SLICE_FINAL)/$(STAGE).odb
	tests/scan/run.sh atr_top $(TOP_RESULTS)/$(STAGE).odb $(SLICE_FINAL)/$(STAGE).odb

# The whole chip flat in OpenSTA: both levels' final netlists, each slice's
# SPEF by its instance path, func and shift at SS and FF. The parasitics are
# sign-off's own extraction of each level, so sign-off runs first.
flat_timing_inputs = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
        FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v \
        FLAT_TOP_SPEF="slow build/signoff/atr_top/parasitics/SS.spef fast build/signoff/atr_top/parasitics/FF.spef" \
        FLAT_SLICE_SPEF="slow build/signoff/atr_slice/parasitics/SS.spef fast build/signoff/atr_slice/parasitics/FF.spef" \
        FLAT_OUT=build/flat_timing/$(RUN) FLAT_THREADS=$(THREADS)

flat-timing:
	$(flat_timing_inputs) sta -no_init -no_splash -exit flow/common/flat_timing.tcl

# Each bad input must fail the script; one case runs a whole session
.PHONY: flat-timing-cases
flat-timing-cases:
	$(flat_timing_inputs) tests/cases/flat_timing_bad_inputs.sh

# No control output unknown after reset (Icarus, four-state)
xstate:
	tests/xstate/run.sh

early:
	signoff run signoff/atr_slice.toml --early $(SLICE_RESULTS)/$(STAGE).odb -D run=$(RUN)
	signoff run signoff/atr_top.toml --early \
	  $(if $(wildcard $(TOP_RESULTS)/$(STAGE).odb),$(TOP_RESULTS)/$(STAGE).odb,$(TOP_RESULTS)/1_2_yosys.v) \
	  -D run=$(RUN) -D slice_run=$(SLICE_RUN)

# CI: the function checks of both levels beside the flow below
ci:
	bash .ci/checks

# The slice through placement, its plan check, then the top's synthesis
# on that slice's abstract, and the early sign-off of both levels. Any
# unconstrained endpoint, unmatched constraint, illegal macro or unconnected
# supply fails one of these steps. Global placement runs without its timing
# and routability passes and detailed placement without its optimization
# here, to stay within CI's time, and the plan check needs the legalized
# database, since halos and rails are judged on it.
#
# The top is synthesized while the slice is placed, on the views of the
# slice's floorplan (run ci_floorplan). Synthesis reads the slice as a black
# box, so only its ports count, and these are final at the floorplan. The
# top's early run reads the placed slice's views. The steps after placement
# run side by side with their logs in build/ci/flow, and any failure fails
# the target.
ci-flow: ci_slice     = build/atr_slice/ci/results/asap7/atr_slice/base
ci-flow: ci_floorplan = build/atr_slice/ci_floorplan/results/asap7/atr_slice/base
ci-flow:
	$(MAKE) slice-floorplan RUN=ci THREADS=4
	rm -rf build/ci/flow
	mkdir -p build/ci/flow $(ci_floorplan)
	ln -sf $(CURDIR)/$(ci_slice)/2_floorplan.odb $(CURDIR)/$(ci_slice)/2_floorplan.sdc $(ci_floorplan)/
	status=0; \
	{ $(MAKE) slice-abstract RUN=ci_floorplan STAGE=2_floorplan THREADS=1 && \
	  $(MAKE) top-synth RUN=ci SLICE_RUN=ci_floorplan THREADS=1; } > build/ci/flow/top_synth.log 2>&1 & \
	top_synth=$$!; \
	$(MAKE) slice-place RUN=ci THREADS=4 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0 || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) check-plan RUN=ci THREADS=2 > build/ci/flow/check_plan.log 2>&1 & \
	  plan=$$!; \
	  signoff run signoff/atr_slice.toml --early $(ci_slice)/3_place.odb -D run=ci -j 3 \
	    > build/ci/flow/early_slice.log 2>&1 & \
	  early_slice=$$!; \
	  $(MAKE) slice-abstract RUN=ci THREADS=1 > build/ci/flow/abstract.log 2>&1 || status=1; \
	  wait $$top_synth || status=1; \
	  if [ $$status -eq 0 ]; then \
	    signoff run signoff/atr_top.toml --early build/atr_top/ci/results/asap7/atr_top/base/1_2_yosys.v \
	      -D run=ci -D slice_run=ci -j 3 > build/ci/flow/early_top.log 2>&1 || status=1; \
	  fi; \
	  wait $$plan || status=1; \
	  wait $$early_slice || status=1; \
	else \
	  wait $$top_synth; \
	fi; \
	for step in top_synth check_plan early_slice abstract early_top; do \
	  if [ -f build/ci/flow/$$step.log ]; then echo "==== $$step"; cat build/ci/flow/$$step.log; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------
# Both revisions of both levels from the checkout to GDS, the sign-off
# command on all four configurations, recorded and then with its release
# bars, every own
# check, and the hand-off views. It takes hours and runs outside CI:
#
#   make -j4 signoff RUN=name THREADS=8
#
# The slice signs off as routed. The top reads its final views and then
# takes three ECO rounds on sign-off's extraction, as top run r13 did
# (r13h, r13i, r13j): two that repair and route every net again, and one
# that mends the last hold misses by swaps alone; every check of the top
# reads the last round, RUN plus 'g'. A1 of each level is mapped on that
# level's A0 database (RUN and RUN plus 'g').
#
# Branches run side by side as their inputs allow: the slice's sign-off
# and its A1 beside the top's build, the top's sign-off and checks beside
# the top's A1. Flow stages are kept by flow/common/stamp.sh, and every
# other step by flow/common/once.sh while its command and the content of
# its inputs are unchanged, so that a run stopped part way goes on in a
# fresh checkout from the step that it reached. A build step that fails
# stops its branch. A check's failure is its result: it is kept, the
# other branches go on, and the last step lists every check and fails if
# any failed or did not run.
SIGNOFF_JOBS_SLICE ?= 4
SIGNOFF_JOBS_TOP   ?= 8
A1_THREADS         ?= 4
SUBMAKE = $(MAKE) --no-print-directory -j1
once    = flow/common/once.sh $(RUN)_$(1) $(2) --
check   = -flow/common/once.sh -k $(RUN)_$(1) $(2) --

rel_slice     = build/atr_slice/$(RUN)/results/asap7/atr_slice/base
rel_top       = build/atr_top/$(RUN)g/results/asap7/atr_top/base
rel_slice_a1  = build/atr_slice/$(RUN)a1/results/asap7/atr_slice/base
rel_top_a1    = build/atr_top/$(RUN)ga1/results/asap7/atr_top/base
rel_top_round = build/atr_top/$(1)/results/asap7/atr_top/base/5_route.odb \
                build/atr_top/$(1)/results/asap7/atr_top/base/6_final.odb
rel_views     = $(addprefix $(1)/,atr_slice.lef atr_slice_slow.lib atr_slice_fast.lib atr_slice_typ.lib \
                  atr_slice_clock_slow.txt 6_final.gds)
rel_layout    = $(addprefix $(1)/,1_2_yosys.v 6_final.odb 6_final.gds)

# What each kind of step reads from the checkout
# The ECO scripts are left out of the checks' list: the A1 steps list them
rel_common    = $(filter-out flow/common/eco%,$(wildcard flow/common/*.tcl flow/common/*.py flow/common/*.sh \
                  flow/common/*.mk))
rel_tb        = $(filter-out %.rst,$(wildcard tb/*))
rel_signoff   = design.json designs rtl $(rel_tb) model constraints doc/spec.rst tests/cases \
                $(wildcard signoff/*.toml) flow/atr_slice flow/atr_top
rel_eco_code  = $(wildcard flow/common/eco*.tcl flow/common/eco*.py) flow/common/clock_ports.tcl \
                flow/common/clock_slew.tcl flow/common/port_skew.tcl flow/common/asap7.mk
# The top's A0 rounds read only these (ECO_ROUTE full and swap; the held
# routing's scripts serve A1)
rel_eco_top   = flow/common/eco.tcl flow/common/eco_full_route.tcl flow/common/eco_swap.tcl \
                flow/common/clock_ports.tcl flow/common/clock_slew.tcl flow/common/port_skew.tcl \
                flow/common/asap7.mk
rel_eco       = $(rel_eco_top) flow/atr_top constraints/atr_top signoff/atr_top.toml signoff/atr_top.limits.toml
rel_a1        = rtl $(rel_tb) eco tests/a1 tests/cases constraints designs design.json flow/atr_slice flow/atr_top \
                $(rel_eco_code) flow/common/abstract.tcl flow/common/scan.tcl \
                $(wildcard flow/common/synth_*.tcl)

# The checks that the last step lists
RELEASE_CHECKS = signoff_slice release_slice signoff_top release_top plan reserve scan_sim xstate \
                 flat_timing top_ir a1_bench signoff_slice_a1 release_slice_a1 signoff_top_a1 \
                 release_top_a1 xor_slice xor_top views

.PHONY: signoff signoff-a1 release-slice release-slice-signoff release-slice-a1 release-top \
        release-top-signoff release-top-a1 release-checks release-views release-top-release \
        release-top-a1-release

signoff: release-checks release-views release-top-release release-top-a1-release
	@failed=0; \
	for step in $(RELEASE_CHECKS); do \
	  stamp=build/steps/$(RUN)_$$step; \
	  if [ -f $$stamp ]; then status=$$(sed -n 2p $$stamp); else status="did not run"; fi; \
	  if [ "$$status" = 0 ]; then echo "pass $$step"; else echo "FAIL $$step ($$status)"; failed=1; fi; \
	done; \
	exit $$failed

# A0 slice: final database, then its views one corner a session
release-slice:
	$(SUBMAKE) slice-final RUN=$(RUN) THREADS=$(THREADS)
	$(call once,slice_views,$(rel_slice)/6_final.odb $(rel_slice)/6_final.spef flow/common/abstract.tcl \
	  flow/atr_slice constraints/atr_slice) $(SUBMAKE) slice-views-only RUN=$(RUN) THREADS=$(THREADS)

# A run that passes writes its figures to runs/signoff.csv (--record), and
# the release run (--release) compares its own with them, so it comes second.
release-slice-signoff: release-slice
	$(call check,signoff_slice,$(rel_signoff) $(call rel_layout,$(rel_slice))) \
	  signoff run signoff/atr_slice.toml -D run=$(RUN) -j $(SIGNOFF_JOBS_SLICE) --record
	$(call check,release_slice,$(rel_signoff) $(call rel_layout,$(rel_slice))) \
	  signoff run signoff/atr_slice.toml -D run=$(RUN) -j $(SIGNOFF_JOBS_SLICE) --release \
	  --out build/signoff/atr_slice_release

# A0 top: final database on the slice's views, the three ECO rounds, bumps
release-top: release-slice
	$(SUBMAKE) top-final RUN=$(RUN) SLICE_RUN=$(RUN) THREADS=$(THREADS)
	$(call once,top_eco_e,$(rel_eco) $(call rel_top_round,$(RUN)) $(call rel_views,$(rel_slice))) \
	  $(SUBMAKE) top-eco RUN=$(RUN) ECO_RUN=$(RUN)e SLICE_RUN=$(RUN) THREADS=$(THREADS)
	$(call once,top_eco_f,$(rel_eco) $(call rel_top_round,$(RUN)e) $(call rel_views,$(rel_slice))) \
	  $(SUBMAKE) top-eco RUN=$(RUN)e ECO_RUN=$(RUN)f SLICE_RUN=$(RUN) THREADS=$(THREADS)
	$(call once,top_eco_g,$(rel_eco) $(call rel_top_round,$(RUN)f) $(call rel_views,$(rel_slice))) \
	  $(SUBMAKE) top-eco RUN=$(RUN)f ECO_RUN=$(RUN)g SLICE_RUN=$(RUN) THREADS=$(THREADS) ECO_ROUTE=swap
	$(SUBMAKE) bumps RUN=$(RUN)g

release-top-signoff: release-top release-slice
	$(call check,signoff_top,$(rel_signoff) $(call rel_layout,$(rel_top)) $(call rel_views,$(rel_slice))) \
	  signoff run signoff/atr_top.toml -D run=$(RUN)g -D slice_run=$(RUN) -j $(SIGNOFF_JOBS_TOP) --record

# The own checks of A0, on the databases and sign-off's reports of both levels
release-checks: release-slice-signoff release-top-signoff
	$(call check,plan,$(rel_common) flow/atr_slice flow/atr_top $(rel_slice)/6_final.odb $(rel_top)/6_final.odb) \
	  $(SUBMAKE) check-plan RUN=$(RUN)g SLICE_RUN=$(RUN) STAGE=6_final THREADS=$(THREADS)
	$(call check,reserve,$(rel_common) $(rel_slice)/6_final.odb $(rel_slice)/6_final.spef) \
	  $(SUBMAKE) check-reserve RUN=$(RUN) STAGE=6_final THREADS=$(THREADS)
	$(call check,scan_sim,$(rel_common) tests/scan $(rel_slice)/6_final.odb $(rel_top)/6_final.odb) \
	  $(SUBMAKE) scan-sim RUN=$(RUN)g SLICE_RUN=$(RUN) STAGE=6_final THREADS=4
	$(call check,xstate,rtl tests/xstate) $(SUBMAKE) xstate
	$(call check,flat_timing,$(rel_common) constraints $(rel_slice)/6_final.v $(rel_top)/6_final.v \
	  build/signoff/atr_slice/parasitics build/signoff/atr_top/parasitics) \
	  $(SUBMAKE) flat-timing RUN=$(RUN)g SLICE_RUN=$(RUN) THREADS=$(THREADS)
	$(call check,top_ir,$(rel_common) signoff/atr_top.toml signoff/atr_top.bumps.toml $(rel_top)/6_final.odb \
	  build/signoff/atr_top/power build/signoff/atr_slice/report.json) \
	  $(SUBMAKE) top-ir RUN=$(RUN)g SLICE_RUN=$(RUN) THREADS=2

# A1 of the slice: bench, synthesis of the patched RTL, mapping on spares,
# held routing with its repair passes, views, sign-off, layer XOR
release-slice-a1: release-slice
	$(call check,a1_bench,$(rel_a1)) $(SUBMAKE) a1-bench THREADS=4
	$(call once,a1_slice_synth,$(rel_a1)) $(SUBMAKE) a1-slice-synth A1_SLICE_FROM=$(RUN) THREADS=$(A1_THREADS)
	$(call once,a1_slice_map,$(rel_a1) $(rel_slice)/6_final.odb $(rel_slice_a1)/1_2_yosys.v) \
	  $(SUBMAKE) a1-slice-map A1_SLICE_FROM=$(RUN) THREADS=1
	$(call once,a1_slice_route,$(rel_a1) $(rel_slice)/6_final.odb $(rel_slice_a1)/a1_pre.odb) \
	  $(SUBMAKE) a1-slice-route A1_SLICE_FROM=$(RUN) THREADS=$(A1_THREADS) ECO_FIX_MODE=routed
	$(call once,a1_slice_views,$(rel_slice_a1)/6_final.odb $(rel_slice_a1)/6_final.spef flow/common/abstract.tcl \
	  flow/atr_slice constraints/atr_slice) $(SUBMAKE) a1-slice-views A1_SLICE_FROM=$(RUN) THREADS=$(A1_THREADS)
	$(call check,signoff_slice_a1,$(rel_signoff) $(rel_a1) build/a1 $(call rel_layout,$(rel_slice_a1)) \
	  $(rel_slice)/6_final.odb) \
	  signoff run signoff/atr_slice_a1.toml -D run=$(RUN)a1 -D from=$(RUN) -j $(SIGNOFF_JOBS_SLICE) \
	  --record --out build/signoff/atr_slice_a1
	$(call check,release_slice_a1,$(rel_signoff) $(rel_a1) build/a1 $(call rel_layout,$(rel_slice_a1)) \
	  $(rel_slice)/6_final.odb) \
	  signoff run signoff/atr_slice_a1.toml -D run=$(RUN)a1 -D from=$(RUN) -j $(SIGNOFF_JOBS_SLICE) \
	  --release --out build/signoff/atr_slice_a1_release
	$(call check,xor_slice,flow/common/layer_xor.py $(rel_slice)/6_final.gds $(rel_slice_a1)/6_final.gds) \
	  $(PYTHON_EXE) flow/common/layer_xor.py $(rel_slice)/6_final.gds $(rel_slice_a1)/6_final.gds

# A1 of the top, on the A1 slice's views
release-top-a1: release-top release-slice-a1
	$(call once,a1_top_synth,$(rel_a1) $(call rel_views,$(rel_slice_a1))) \
	  $(SUBMAKE) a1-top-synth A1_SLICE_FROM=$(RUN) A1_TOP_FROM=$(RUN)g THREADS=$(THREADS)
	$(call once,a1_top_map,$(rel_a1) $(rel_top)/6_final.odb $(rel_top_a1)/1_2_yosys.v) \
	  $(SUBMAKE) a1-top-map A1_SLICE_FROM=$(RUN) A1_TOP_FROM=$(RUN)g THREADS=1
	$(call once,a1_top_route,$(rel_a1) $(rel_top)/6_final.odb $(rel_top_a1)/a1_pre.odb \
	  $(call rel_views,$(rel_slice_a1))) \
	  $(SUBMAKE) a1-top-route A1_SLICE_FROM=$(RUN) A1_TOP_FROM=$(RUN)g THREADS=$(THREADS) ECO_FIX_MODE=routed
	$(call check,signoff_top_a1,$(rel_signoff) $(rel_a1) build/a1 $(call rel_layout,$(rel_top_a1)) \
	  $(rel_top)/6_final.odb $(call rel_views,$(rel_slice_a1))) \
	  signoff run signoff/atr_top_a1.toml -D run=$(RUN)ga1 -D from=$(RUN)g -D slice_run=$(RUN)a1 \
	  -j $(SIGNOFF_JOBS_TOP) --record --out build/signoff/atr_top_a1
	$(call check,xor_top,flow/common/layer_xor.py $(rel_top)/6_final.gds $(rel_top_a1)/6_final.gds) \
	  $(PYTHON_EXE) flow/common/layer_xor.py $(rel_top)/6_final.gds $(rel_top_a1)/6_final.gds

# The release runs of the top's two revisions, beside the views
release-top-release: release-top-signoff
	$(call check,release_top,$(rel_signoff) $(call rel_layout,$(rel_top)) $(call rel_views,$(rel_slice))) \
	  signoff run signoff/atr_top.toml -D run=$(RUN)g -D slice_run=$(RUN) -j $(SIGNOFF_JOBS_TOP) --release \
	  --out build/signoff/atr_top_release

release-top-a1-release: release-top-a1
	$(call check,release_top_a1,$(rel_signoff) $(rel_a1) build/a1 $(call rel_layout,$(rel_top_a1)) \
	  $(rel_top)/6_final.odb $(call rel_views,$(rel_slice_a1))) \
	  signoff run signoff/atr_top_a1.toml -D run=$(RUN)ga1 -D from=$(RUN)g -D slice_run=$(RUN)a1 \
	  -j $(SIGNOFF_JOBS_TOP) --release --out build/signoff/atr_top_a1_release

# A1 of both levels alone, on A0 databases that exist (RUN and RUN plus 'g')
signoff-a1: release-slice-a1 release-top-a1

# Hand-off views of both revisions, once every sign-off has run
release-views: release-slice-signoff release-top-signoff release-slice-a1 release-top-a1
	$(call check,views,$(rel_common) constraints $(rel_slice) $(rel_top) $(rel_slice_a1) $(rel_top_a1) \
	  build/signoff/atr_slice/parasitics build/signoff/atr_top/parasitics \
	  build/signoff/atr_slice_a1/parasitics build/signoff/atr_top_a1/parasitics) \
	  $(SUBMAKE) views RUN=$(RUN)g SLICE_RUN=$(RUN) VIEWS_A1_RUN=$(RUN)ga1 VIEWS_A1_SLICE_RUN=$(RUN)a1

# Top IR drop with each slice drawn over its M7 supply pins. It reads
# sign-off's power table of the top and the slice's report, so both
# sign-off runs come first.
ir_top_inputs = IR_ODB=$(TOP_RESULTS)/6_final.odb \
        IR_POWER=build/signoff/atr_top/power/instances.tsv \
        IR_SLICE_REPORT=build/signoff/atr_slice/report.json \
        IR_BUMPS=signoff/atr_top.bumps.toml IR_CONFIG=signoff/atr_top.toml \
        IR_OUT=build/ir_top/$(RUN) IR_RUN=$(RUN) IR_SLICE_RUN=$(SLICE_RUN)

.PHONY: top-ir top-ir-cases
top-ir:
	$(ir_top_inputs) timeout 3600 openroad -no_init -exit -threads $(THREADS) flow/common/ir_top.tcl

top-ir-cases:
	$(ir_top_inputs) IR_THREADS=$(THREADS) tests/ir/run_bad_inputs.sh

# The top's bump array, written from its power grid as sign-off's sources
bumps:
	BUMP_ODB=$(TOP_RESULTS)/6_final.odb BUMP_OUT=signoff/atr_top.bumps.toml \
	  openroad -no_init -exit flow/atr_top/bumps.tcl

# Hand-off views of both levels and both steppings, from the final databases
# of RUN and SLICE_RUN and of their A1 runs, with sign-off's extraction of
# each (flow/common/views.sh). A1 is left out, and the views README says so,
# where its final database does not exist. One thread, about 45 minutes a
# stepping on top run r10, most of it the check of the standalone SDC.
VIEWS_OUT          ?= build/views/$(RUN)
VIEWS_A1_RUN       ?= $(RUN)a1
VIEWS_A1_SLICE_RUN ?= $(SLICE_RUN)a1

views:
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_TOP_RUN=$(RUN) VIEWS_SLICE_RUN=$(SLICE_RUN) \
	  VIEWS_A1_TOP_RUN=$(VIEWS_A1_RUN) VIEWS_A1_SLICE_RUN=$(VIEWS_A1_SLICE_RUN) \
	  FLOW_HOME=$(FLOW_HOME) flow/common/views.sh

# ============================================================================
# Stepping A1
# ============================================================================
# A1 is a metal-only change of A0's routed databases, so rtl/ and every
# target above still build A0. The RTL patches in eco/ are applied to a copy
# of rtl/, and the mapping scripts put the new logic on spare cells of a copy
# of A0's final database in the A1 run folder (A0's run plus 'a1'). Routing the
# changed nets is a stage of its own.
A1_SLICE_FROM  ?= r12
A1_TOP_FROM    ?= r13j
A1_SLICE_A0    ?= build/atr_slice/$(A1_SLICE_FROM)/results/asap7/atr_slice/base/6_final.odb
A1_TOP_A0      ?= build/atr_top/$(A1_TOP_FROM)/results/asap7/atr_top/base/6_final.odb
A1_SLICE_WORK  ?= build/atr_slice/$(A1_SLICE_FROM)a1
A1_TOP_WORK    ?= build/atr_top/$(A1_TOP_FROM)a1
A1_SLICE_VIEWS ?= $(A1_SLICE_WORK)/results/asap7/atr_slice/base
A1_RTL         ?= build/a1/rtl
A1_TB          ?= build/a1/tb

# The same file order as A0's synthesis. The top takes the slice from its
# views, so the slice's own files stay out of the top's list.
A1_RTL_FILES = $(addprefix $(CURDIR)/$(A1_RTL)/,atr_pkg.sv \
                 $(filter-out atr_pkg.sv,$(notdir $(sort $(wildcard rtl/*_pkg.sv)))) \
                 $(filter-out %_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv)))))
A1_TOP_RTL_FILES = $(foreach file,$(A1_RTL_FILES),\
                     $(if $(filter atr_slice% atr_fp_% atr_sram_%,$(notdir $(file))),,$(file)))

a1_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
            WORK_HOME=$(CURDIR)/$(2) \
            PROJECT=$(CURDIR) \
            NUM_CORES=$(THREADS) \
            DONT_USE_CELLS="$(DONT_USE)" \
            SLICE_VIEWS=$(CURDIR)/$(A1_SLICE_VIEWS)

.PHONY: a1-rtl a1-lint a1-synth a1-slice-synth a1-top-synth a1-slice-map a1-top-map

# Patched RTL, and design files for sign-off that name it
a1-rtl:
	rm -rf $(A1_RTL) $(A1_TB)
	mkdir -p $(dir $(A1_RTL))
	cp -r rtl $(A1_RTL)
	cp -r tb $(A1_TB)
	patch -d $(A1_RTL) -p1 --forward --no-backup-if-mismatch < eco/a1_slice.patch
	patch -d $(A1_RTL) -p1 --forward --no-backup-if-mismatch < eco/a1_top.patch
	patch -d $(A1_TB) -p1 --forward --no-backup-if-mismatch < eco/a1_tb.patch
	sed 's#"rtl/#"$(A1_RTL)/#; s#"tb/#"$(A1_TB)/#' designs/atr_slice.json > $(dir $(A1_RTL))atr_slice.json
	sed 's#"rtl/#"$(A1_RTL)/#; s#"tb/#"$(A1_TB)/#' design.json > $(dir $(A1_RTL))atr_top.json

# Any Verilator warning fails
a1-lint: a1-rtl
	verilator --lint-only --top-module atr_slice $(A1_RTL_FILES) $(A1_RTL)/models/*.sv \
	  tests/models/ICGx1_ASAP7_75t_R.sv
	verilator --lint-only --top-module atr_top $(A1_RTL_FILES) $(A1_RTL)/models/*.sv \
	  tests/models/ICGx1_ASAP7_75t_R.sv

# Synthesis of the patched RTL, the netlist that A1's equivalence check
# takes (files.synth)
a1-synth: a1-slice-synth a1-top-synth

a1-slice-synth: a1-rtl
	$(call a1_orfs,atr_slice,$(A1_SLICE_WORK)) clean_synth
	$(call a1_orfs,atr_slice,$(A1_SLICE_WORK)) \
	  $(CURDIR)/$(A1_SLICE_WORK)/results/asap7/atr_slice/base/1_2_yosys.v RTL_FILES="$(A1_RTL_FILES)"

a1-top-synth: a1-rtl
	$(call a1_orfs,atr_top,$(A1_TOP_WORK)) clean_synth
	$(call a1_orfs,atr_top,$(A1_TOP_WORK)) \
	  $(CURDIR)/$(A1_TOP_WORK)/results/asap7/atr_top/base/1_2_yosys.v RTL_FILES="$(A1_TOP_RTL_FILES)"

# The new logic on spare cells of A0's final database. Each writes
# a1_pre.odb, a1_pre.def and a1_nets.txt (the nets to route) to its results
# folder and reports the spares it took in reports/.../a1_map.txt.
a1-slice-map:
	$(call a1_orfs,atr_slice,$(A1_SLICE_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/a1_slice.tcl \
	  RUN_LOG_NAME_STEM=a1_map A1_FROM=$(CURDIR)/$(A1_SLICE_A0) A1_CASE=$(if $(CASE),$(abspath $(CASE)))

a1-top-map:
	$(call a1_orfs,atr_top,$(A1_TOP_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/a1_top.tcl \
	  RUN_LOG_NAME_STEM=a1_map A1_FROM=$(CURDIR)/$(A1_TOP_A0) A1_CASE=$(if $(CASE),$(abspath $(CASE)))

# The changed nets routed with every other wire held, as in the ECO stage
# (eco_hold.tcl, then the splice of eco.tcl, which compares every other
# net's wires with A0's), then the final stage and GDS. The ECO stage's
# files are named after the database it writes, 5_route.odb, so the map's
# outputs are linked under those names. A1_START=splice starts again after
# the routing.
A1_START ?= route
a1_eco_args = ECO_OUT=$(CURDIR)/$(2)/results/asap7/$(1)/base/5_route.odb \
        ECO_REPORT=$(CURDIR)/$(2)/a1_route.txt
a1_route = cd $(2)/results/asap7/$(1)/base && \
        for file in pre.odb pre.def nets.txt cells.txt in.def; do ln -sf a1_$$file 5_route_$$file; done && \
        cp $(CURDIR)/$(dir $(3))6_final.sdc 5_route_pre.sdc && cd $(CURDIR) && \
        $(if $(filter splice,$(A1_START)),,$(call a1_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl \
          RUN_LOG_NAME_STEM=a1_route $(call a1_eco_args,$(1),$(2)) &&) \
        $(call a1_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
          RUN_LOG_NAME_STEM=a1_splice $(call a1_eco_args,$(1),$(2)) ECO_START=splice && \
        $(call a1_orfs,$(1),$(2)) do-finish do-gds

.PHONY: a1-slice-route a1-top-route a1-slice-views
a1-slice-route:
	$(call a1_route,atr_slice,$(A1_SLICE_WORK),$(A1_SLICE_A0))

a1-top-route:
	$(call a1_route,atr_top,$(A1_TOP_WORK),$(A1_TOP_A0))

# The A1 slice's timing views and LEF, one corner a session, for the top's A1
a1-slice-views:
	for corner in slow fast typ; do \
	  $(call a1_orfs,atr_slice,$(A1_SLICE_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner CORNERS=$$corner || exit 1; \
	done

# Bench of both A1 changes on the patched copy (tests/a1/run.sh). It fails
# on any miss, including a bad input of tests/cases/a1_*.sed that passes.
A1_BENCH_OUT ?= build/a1_bench

.PHONY: a1-bench

a1-bench: a1-rtl
	OUT=$(A1_BENCH_OUT) A1_RTL=$(A1_RTL) THREADS=$(THREADS) tests/a1/run.sh
