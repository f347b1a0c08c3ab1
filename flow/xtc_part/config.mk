# Bariloche-XTC partition

export DESIGN_NAME = xtc_part
export DESIGN_NICKNAME = xtc_part
export PLATFORM = ihp-sg13g2

export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist

# Netlist and constraints
export SDC_FILE ?= $(PROJECT_DIR)/constraints/xtc_part_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan: the core is fixed at RTL freeze; the measured cell area only
# reports the utilization that it gives
export PART_CORE_SIZE = 2413.44 967.68
export PART_UTILIZATION = 0.52
export PART_REPAIR_GROWTH = 1.15
export SRAM_KEEPOUT = 10
export PART_CORE_MARGIN_X = 0.96
export TOP_CHANNEL = 30
export TOP_BAND_MIN = 460
# An error SRAM of the top and its keep-outs stand in front of each end
# of the band edge, so the pins keep out of that width
export BAND_SRAM_SLOT = 805.44
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/part_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/part_pins.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/part_pdn.tcl

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAIN_CLOCKS = clk ring_clk
export SCAN_PORT_DOMAINS = rst_n clk ring_rst_n ring_clk
export SCAN_BIN_HEIGHT = 15.12
export SCAN_PIN_BUFFER = sg13g2_buf_2
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8
export SCAN_PORT_BUFFER = sg13g2_buf_*
export SCAN_ENABLE_REPEATERS = sg13g2_buf_* sg13g2_inv_*
export TIE_CELLS = sg13g2_tielo sg13g2_tiehi

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_CELLS = sg13g2_buf_*

# Clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Extraction after routing reads some loads a few percent above the global
# route's estimate, so repair keeps 10% below each capacitance limit.
export CAP_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_guard.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
