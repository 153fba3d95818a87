# Layout flow settings

FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = canastero_dsm
export DESIGN_NICKNAME = canastero_dsm
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/flow.sdc

# Libraries: LVT first, so flops, clock buffers, taps and ties are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/parasitics.tcl

# Synthesis runs outside the stock flow, so its adder map is not used
export ADDER_MAP_FILE =

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/pins.tcl
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 2.16
# Take out the netlist's buffers in place of the stock timing repair at the
# floorplan, which times without wires and moved a third of the cells to SLVT
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/obs_band.tcl
export PLACE_DENSITY = 0.60
# Place without timing-driven mode, which left setup 140 ps worse after the
# placement repair on the trial netlist (-433 against -293 ps)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Reports
export SKIP_REPORT_METRICS = 1

# Clock tree and routing settings, which only later stages read
include $(FLOW_ROOT)/flow/config_route.mk
