# ============================================================================
# config.mk : atr_top flow settings
# ============================================================================

export DESIGN_NAME     = atr_top
export DESIGN_NICKNAME = atr_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
LEVEL_DIR = $(PROJECT)/flow/atr_top

# ----------------------------------------------------------------------------
# Macros and the slice abstract
# ----------------------------------------------------------------------------
# SLICE_VIEWS is the results folder of the slice run that the top builds on
# (make SLICE_RUN=...). Its Liberty also makes synthesis treat atr_slice as
# a black box.
TOP_MACROS = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(ASAP7_DIR)/lef/$(m).lef) \
                         $(SLICE_VIEWS)/atr_slice.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib) \
                         $(SLICE_VIEWS)/atr_slice_slow.lib

# The slice's own RTL stays out of the top's synthesis, which takes atr_slice
# from its Liberty view alone.
SLICE_RTL = $(wildcard $(PROJECT)/rtl/atr_slice*.sv $(PROJECT)/rtl/atr_fp_*.sv $(PROJECT)/rtl/atr_sram_*.sv)
export VERILOG_FILES = $(filter-out $(SLICE_RTL),$(RTL_FILES))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(foreach m,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib) \
                         $(SLICE_VIEWS)/atr_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(foreach m,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib) \
                         $(SLICE_VIEWS)/atr_slice_fast.lib
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) \
                         $(foreach m,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib) \
                         $(SLICE_VIEWS)/atr_slice_typ.lib

# The register files ship without a layout; the slices' own GDS is merged in
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/6_final.gds

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT)/constraints/atr_top/func.sdc
export LEVEL_SDC       = $(SDC_FILE)
export FLOW_SCAN_FREE  = 1

# ----------------------------------------------------------------------------
# Floorplan: 673.5 x 420.1 um core, 1.08 um margin (four rows)
# ----------------------------------------------------------------------------
# The slice row is 4 x 158.166 + 3 x 10 = 662.664 um, and 5.4 um on either
# side gives 673.488 um (12,472 sites). The die is then 675.648 um wide, and
# 1.6:1 makes it 422.28 um high (1,556 rows), which leaves a band of 183.9 um
# under the 236.25 um slices.
export CORE_AREA = 1.08 1.08 674.568 421.200
export DIE_AREA  = 0 0 675.648 422.280

export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_ORDER_FILE       = $(LEVEL_DIR)/pin_order.cfg
export FOOTPRINT_TCL        = $(FLOW_HOME)/scripts/noop.tcl
export MACRO_HALO          = 10
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
# Vias whose cuts overhang a strap end where the core grid stops at the
# register files' halo are removed (V7.AUX.1 in run r12's sign-off)
export POST_PDN_TCL         = $(PROJECT)/flow/common/pdn_vias.tcl

# Signals on M2 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan, placement and clock hooks
# ----------------------------------------------------------------------------
export SCAN_CHAINS           = 4
export SPARE_ANCHORS        ?= u_slot_table.held_count* u_slot_table.slot_exhausted*
export POST_SYNTH_TCL        = $(LEVEL_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/supplies.tcl
export PRE_CTS_TCL           = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL          = $(LEVEL_DIR)/clock.tcl
export PRE_FINAL_REPORT_TCL  = $(LEVEL_DIR)/final.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L

# The top's registers sit in thin bands between the slices and along the
# port edge, so the tree builder's default clusters strung leaves of 10 to
# 20 sinks over long wires: run r8 estimated 273 clock pins over 60 ps at TT
# after placement, up to 204 ps on a gated quad_queue leaf. Smaller clusters
# give those bands more, shorter leaves.
export CTS_CLUSTER_DIAMETER  = 25
export CTS_CLUSTER_SIZE      = 16

# Clock slew is judged at TT against 60 ps; the clock stage adds leaf
# repeaters where the SS estimate exceeds this figure (ps). Run r12's
# sign-off read up to 61.3 ps at TT on 7 pins that a 60 ps figure had left
# alone after routing, so the figure keeps 10 ps for the routed wire.
export CLOCK_SLEW_FLOW       = 50
# The kit's hold delay cells, freed for the clock stage's hold repair alone
# (Run Record Hold Causes), and its margin over the placement estimate (ps)
export HOLD_CELLS            = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                               HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_REPAIR_MARGIN    = 10
# The global-route stage's hold repair works on its own estimate, which put
# the top's register-to-register hold 16 to 36 ps (mean 25) and slice-pin
# hold up to 46 ps above sign-off's on run r10 (Run Record Correlation,
# section 4); run r12 ended at -26.6 ps at FF on 266 endpoints in sign-off
# from 4 ps here. The margin follows the mean error.
export HOLD_SLACK_MARGIN     = 25
