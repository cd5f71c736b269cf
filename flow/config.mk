# ------------------------------------------------------------------------------
# config.mk : layout flow settings of trm
# ------------------------------------------------------------------------------
FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = trm
export DESIGN_NICKNAME     = trm
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/trm/synth/trm.v
export SDC_FILE            = $(ROOT_DIR)/constraints/trm_func.sdc
export FLOW_SDC            = $(SDC_FILE)

# Scan and test inputs stay timed in the layout, so that shift paths get hold
# repair as well. The sign-off modes hold them by case analysis.
export FLOW_SCAN_FREE      = 1

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# RVT first, which gives the flops, ties, taps and fill. SLVT is not loaded.
export ASAP7_USE_VT        = RVT LVT
export CORNER              = WC
export CORNERS             = slow fast

MACROS = fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# The platform's list, flops without a scan twin, latches and LVT flops. The
# platform sets this list outright, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION    = 0.54
# The core frozen at RTL freeze (die 186.624 x 233.280 um)
export FLOORPLAN_CORE_SIZE      = 182.304 228.960
export FLOORPLAN_ASPECT         = 1.25
export FLOORPLAN_MARGIN         = 2.16
export FLOORPLAN_EDGE_KEEPOUT   = 15.0
export FLOORPLAN_WAY_CHANNEL    = 8.0
export FLOORPLAN_HEAT_CHANNEL   = 16.0
export FLOORPLAN_BUFFER_CHANNEL = 30.0
export FLOORPLAN_ENTRY_WIDTH    = 10.0
# The global router's gcell, 0.57 um square on this platform
export FLOORPLAN_GCELL          = 0.57
export FLOORPLAN_PIN_ESCAPE     = 8.0

export POST_SYNTH_TCL      = $(FLOW_DIR)/sdc_check.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
# The pin script stands as the flow's footprint, so the later pin step keeps
# its places.
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# Spare cell clusters are fixed on a grid after the tap cells, before the
# power grid and the placement of the logic.
export POST_TAPCELL_TCL    = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PITCH_X       = 15.0
export SPARE_PITCH_Y       = 15.0
export SPARE_CHANNEL_WIDTH = 31.0
export SPARE_ROOT_KEEPOUT  = 12.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

# Synchronizer flops stay plain flops outside the chains.
export SCAN_UNSCANNED      = *stage1_q* *stage2_q*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PLACE_DENSITY       = 0.60
# A first stitch by location after global placement gives the scan inputs
# their constraints; the chains are stitched again on the built clock tree
# (scan_order.tcl), in bands of SCAN_BAND_HEIGHT um, segments of about
# SCAN_SEGMENT_FLOPS flops and clock arrival steps of SCAN_ARRIVAL_STEP ps.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_BAND_HEIGHT      = 18.0
export SCAN_SEGMENT_FLOPS    = 150
export SCAN_ARRIVAL_STEP     = 4.0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The unit clock gates stand at the root and the macro clock pins join the
# register tree after it is built (cts.tcl, post_cts.tcl). Port budgets follow
# the built tree, so the constraints are read again before repair.
export PRE_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CTS_GATE_CELL         = ICGx4_ASAP7_75t_L
export CTS_BANK_GATE_CELL    = ICGx2_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M6
# No root cell is named: a BUFx24 named here also stood at the root of each of
# the 2,981 bank gate nets (run 05). The skew aim leaves room for the SRAM
# clock pins, which are clocked up to 40 ps early, within the 80 ps limit.
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
                               -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                          BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf buffers of the part of the clk tree that runs at idle (post_cts.tcl)
export CTS_IDLE_LEAF_FROM    = BUFx12f_ASAP7_75t_L
export CTS_IDLE_LEAF_CELL    = BUFx8_ASAP7_75t_L
export POST_CTS_TCL          = $(FLOW_DIR)/post_cts.tcl
# Setup is repaired to 45 ps, so that the routed layout keeps the 50 ps of
# the release's goal: global route wires read setup 7 to 11 ps worse than
# the routed layout's (runs 24 and 25).
export SETUP_SLACK_MARGIN    = 45
# Hold is repaired to just under 0 ps after the tree and the global route:
# with any margin at or above 0 the repair also pads every end that meets
# hold narrowly, which took 1,855 buffers for 63 failing ends in run 30. The
# ECO stage then gives each end under 3 ps on the extracted wires a delay
# cell. Input ports are repaired to 10 ps more after the tree, because the
# sign-off read their hold 5 ps worse than the flow (run 18; 15.4 ps in run
# 04, before the ports had buffers of their own).
export HOLD_SLACK_MARGIN     = -0.5
export PORT_HOLD_MARGIN      = 10
export ECO_HOLD_TARGET       = 3
# The kit's delay cells, which the platform bars, serve the hold repair after
# the tree.
export HOLD_DELAY_CELLS      = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Area and power recovery on the routed layout (eco.tcl) down to 60 ps of
# setup slack. The nets of the changed cells are routed again, which cost up
# to 36 ps (run 27), so setup under 55 ps is then repaired back to 60 ps.
# Recovery after the tree and after the global route gained nothing: the
# global route's repair sized the cells up again (run 29), and on global
# route wires the recovery took back its own changes (run 30).
export RECOVER_POWER_PERCENT = 100
export RECOVER_SETUP_MARGIN  = 60
export RECOVER_SETUP_FLOOR   = 55
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
# The cell of the flow's own input buffers
export PORT_BUFFER_CELL      = BUFx3_ASAP7_75t_L
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
