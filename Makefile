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

SLICE_RESULTS = build/atr_slice/$(RUN)/results/asap7/atr_slice/base
TOP_RESULTS   = build/atr_top/$(RUN)/results/asap7/atr_top/base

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
.PHONY: slice-synth slice-floorplan slice-place slice-global-place slice-cts slice-abstract slice-report
slice-synth:
	$(call orfs,atr_slice,$(RUN)) synth

slice-floorplan:
	$(call orfs,atr_slice,$(RUN)) floorplan

slice-global-place:
	$(call orfs,atr_slice,$(RUN)) $(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb

slice-place:
	$(call orfs,atr_slice,$(RUN)) place

# The clock tree gives the abstract a real clock insertion delay, which a
# placed database cannot (its clock is one unbuffered net).
slice-cts:
	$(call orfs,atr_slice,$(RUN)) cts

# The top reads the slice as a LEF abstract and one Liberty view a corner.
# Each view is written in a session with that corner alone, because with
# both loaded the fast view takes the slow clock-to-output.
slice-abstract:
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=slow
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=fast
	$(call orfs,atr_slice,$(RUN)) do-generate_abstract ABSTRACT_SOURCE=$(STAGE) CORNERS=typ

# Placed timing with scan_en held low, as sign-off reads it
slice-report:
	$(call orfs,atr_slice,$(RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing REPORT_ODB=$(CURDIR)/$(SLICE_RESULTS)/$(STAGE).odb \
	  REPORT_OUT=$(CURDIR)/build/atr_slice/$(RUN)/timing_$(STAGE).txt \
	  REPORT_UNITS="u_arbiter.* u_lower.* u_upper.* u_readout.* u_flat.* quad_* coef_*"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-report
top-synth:
	$(call orfs,atr_top,$(RUN)) synth

top-floorplan:
	$(call orfs,atr_top,$(RUN)) floorplan

top-place:
	$(call orfs,atr_top,$(RUN)) place

top-report:
	$(call orfs,atr_top,$(RUN)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing REPORT_ODB=$(CURDIR)/$(TOP_RESULTS)/$(STAGE).odb \
	  REPORT_OUT=$(CURDIR)/build/atr_top/$(RUN)/timing_$(STAGE).txt \
	  REPORT_UNITS="u_ingest.* u_slot_table.* u_broadcast.* u_flat_store.* u_shd_buffer.* u_quad_queue*"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-plan early ci ci-flow pictures
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=runs/$(RUN)_atr_slice_placed.png \
	  PICTURE_RESOLUTION=0.25 openroad -no_init -exit flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=runs/$(RUN)_atr_top_placed.png \
	  PICTURE_RESOLUTION=1.0 openroad -no_init -exit flow/common/picture.tcl

check-plan:
	PLAN_LEVEL=atr_slice PLAN_ODB=$(SLICE_RESULTS)/$(STAGE).odb PLAN_CASE=$(CASE) PROJECT=$(CURDIR) \
	  openroad -no_init -exit -threads $(THREADS) flow/common/check_plan.tcl
	$(if $(wildcard $(TOP_RESULTS)/$(STAGE).odb), \
	  PLAN_LEVEL=atr_top PLAN_ODB=$(TOP_RESULTS)/$(STAGE).odb PROJECT=$(CURDIR) \
	  openroad -no_init -exit -threads $(THREADS) flow/common/check_plan.tcl)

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
# and routability passes here, to stay within CI's time, and the plan check
# needs the legalized database, since halos and rails are judged on it.
ci-flow:
	$(MAKE) slice-place RUN=ci THREADS=4 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	$(MAKE) check-plan RUN=ci
	$(MAKE) slice-abstract RUN=ci
	$(MAKE) top-synth RUN=ci SLICE_RUN=ci THREADS=4
	$(MAKE) early RUN=ci
