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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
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
export POST_CTS_TCL          = $(FLOW_DIR)/post_cts.tcl
# The sign-off's extraction read one input port's hold 15.4 ps worse than the
# flow's repair did at the fast corner (run 04), so hold is repaired to 20 ps.
export HOLD_SLACK_MARGIN     = 20
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
# The cell of the flow's own input buffers
export PORT_BUFFER_CELL      = BUFx3_ASAP7_75t_L
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
