# ============================================================================
# config.mk : atr_slice flow settings
# ============================================================================

export DESIGN_NAME     = atr_slice
export DESIGN_NICKNAME = atr_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
LEVEL_DIR = $(PROJECT)/flow/atr_slice

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SLICE_MACROS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(ASAP7_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis names
# ----------------------------------------------------------------------------
# Flops of arrays that the RTL reads as memories are renamed by element after
# synthesis, so that the netlist's register names are the RTL's.
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/common/synth_canonicalize.tcl
export SYNTH_SCRIPT           = $(PROJECT)/flow/common/synth_names.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT)/constraints/atr_slice/func.sdc
export LEVEL_SDC       = $(SDC_FILE)
export FLOW_SCAN_FREE  = 1

# ----------------------------------------------------------------------------
# Floorplan: 156 x 234 um core, 1.08 um margin (four rows)
# ----------------------------------------------------------------------------
# The plan's 131 x 196 um core was sized for 4,100 um2 of cells. The first
# full synthesis placed 9,400 um2 (run r1, 70% utilization), so the core
# grows at 1.5:1 to keep 50% (run r3: 49.6%).
export CORE_AREA = 1.08 1.08 157.086 235.170
export DIE_AREA  = 0 0 158.166 236.250

export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PIN_ORDER_FILE       = $(LEVEL_DIR)/pin_order.cfg

# Pins are placed by the project's own script after the macros, so the
# flow's random pin placer is skipped (FOOTPRINT_TCL set, doing nothing).
export FOOTPRINT_TCL        = $(FLOW_HOME)/scripts/noop.tcl
export MACRO_HALO          = 10
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export CHANNEL_BLOCKAGES   = 1
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# Signals on M2 to M6, supply pins on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Scan, placement and clock hooks
# ----------------------------------------------------------------------------
export SCAN_CHAINS           = 4
export SPARE_ANCHORS        ?= u_arbiter.*
export POST_SYNTH_TCL        = $(LEVEL_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/supplies.tcl
export PRE_CTS_TCL           = $(LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL          = $(LEVEL_DIR)/clock.tcl

# The stock BUFx24 tree gave 420 to 435 ps of insertion (run r4). A BUFx12
# tree timed on M5's resistance is smaller and faster at this block's size.
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L


# Clock slew is judged at TT against 60 ps; the clock stage adds leaf
# repeaters where the SS estimate exceeds this figure (ps)
export CLOCK_SLEW_FLOW       = 60

# ----------------------------------------------------------------------------
# Scan chains after the tree
# ----------------------------------------------------------------------------
# The clock stage stitches the chains again by clock leaf, in tiles of this
# size (um) around the scan ports
export SCAN_TILE             = 40

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The kit's hold delay cells, which the platform's DONT_USE bars as *xp*
# cells. The clock stage frees them for its hold repair alone.
export HOLD_CELLS            = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                               HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Hold repair margin
# ----------------------------------------------------------------------------
# Margin (ps) over the flow's placement estimate, used by the clock stage's
# hold repair and, as HOLD_SLACK_MARGIN, by the routing stage's. Run r7
# repaired to +4 ps and sign-off's extraction then found -0.7 ps at SS and
# -9.8 ps at FF on 61 endpoints, so the slice keeps 15 ps in hand. Run r10
# repaired to at least +14.6 ps at FF on the flow's estimate and sign-off
# then read -5.1 ps at FF on three scan links out of spare flops, a gap of
# at least 19.7 ps on those links alone. A 25 ps margin everywhere added
# 10,244 hold cells in place of 2,418 (run r11, stopped after the tree), so
# the links behind spare flops get SPARE_HOLD_EXTRA more (hold_repair.tcl).
export HOLD_REPAIR_MARGIN    = 15
export SPARE_HOLD_EXTRA      = 10
export HOLD_SLACK_MARGIN     = $(HOLD_REPAIR_MARGIN)
