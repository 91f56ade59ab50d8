# ============================================================================
# config.mk   layout settings for cedrela_fg
# ============================================================================

export FLOW_DIR        := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR     := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = cedrela_fg
export DESIGN_NICKNAME = cedrela_fg
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# The synthesized netlist is handed in by the project's Makefile
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/cedrela_fg.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

# Tap, tie and fill cells take the first threshold named
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

export SRAM_MASTERS        = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze. The core was sized from the synthesized
# area with scan flops (7,635.5 um2 of cells and 14,044.8 um2 of macros)
# at 52 % utilization and an aspect of 2.2, rounded up to whole sites and
# rows: die 307.206 x 142.020 um.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export CORE_START_UTIL     = 0.52
export CORE_ASPECT         = 2.2
export CORE_EDGE_MARGIN    = 2.16
export CORE_WIDTH          = 302.886
export CORE_HEIGHT         = 137.700

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Channels between the macros
export WAY_CHANNEL_MIN     = 18
export STATE_CHANNEL       = 24
export MACRO_SPACING       = 0.216
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export TAP_DISTANCE        = 25

# Pins
export NORTH_PIN_TRACKS    = 4

# Spare cells, placed with SPARE_CELLS = 1 (release 1.4 on). One cluster of
# 31 cells and a tie cell on a grid of about SPARE_PITCH um, all LVT.
export SPARE_CLUSTER       = INVx1:3 INVx3:1 BUFx2:2 BUFx4:1 NAND2x1:2 NAND3x1:1 NOR2x1:2 NOR3x1:1 \
                             AND2x2:5 OR2x2:2 AO22x1:3 AOI21x1:1 AOI22x1:1 OAI21x1:1 OAI22x1:1 \
                             XOR2x1:1 XNOR2x1:1 SDFHx1:2
export SPARE_VT            = L
export SPARE_PITCH         = 28
export SPARE_REACH         = 20
export SPARE_LINE          = 6

# Signals on M2 to M7; M8 and M9 carry power alone
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/port_buffers.tcl
export SCAN_CHAINS                   = 16
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pin sits at the middle of the south edge, below the central
# channel, so the root stands there
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_WIRE_LAYER       = M5
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 50

# Clock gates of the walker pipeline, of the descriptor's walk stages and
# of its wait and output stages, each set behind a buffer of its own. The
# ingress gate takes its clock one tree stage earlier through a small
# buffer, because the stage alone put the ingress registers 48 ps before
# the mean at SS, over the port skew limit of 5 % of the period.
export CLOCK_GATE_CHAINS      = walker:u_ingress.*,u_walker.* walk:u_desc.g_walk* wait:u_desc.g_wait*,u_desc.u_fields_gate*,u_desc.u_output_gate*
export CLOCK_CHAIN_BUFFER     = BUFx12f_ASAP7_75t_R
export CLOCK_GATE_EARLY       = u_ingress.u_clock_gate.u_icg
export CLOCK_EARLY_STAGES     = 1
export CLOCK_EARLY_BUFFER     = BUFx2_ASAP7_75t_R

# Farthest that the tree's root buffer may stand from the clk pin, in um
export CLOCK_ROOT_REACH       = 10

# Repair waits for the constraints to be read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(PROJECT_DIR)/constraints/flow.sdc

# Margins in ps. The macros' inputs ask about 50 ps of hold at both corners.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export OR_SEED                      = 42
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_repair.tcl
# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fillers without decap, whose metal could meet the routed wires
export FILL_CELLS           = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
