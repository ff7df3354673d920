FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = pmx
export DESIGN_NICKNAME = pmx
export PLATFORM = asap7

# design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(FLOW_DIR)/design_files.py $(PROJECT_DIR)/design.json))
export SDC_FILE = $(FLOW_DIR)/pmx_func.sdc
export PMX_SDC_FILE = $(SDC_FILE)

# sram banks
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# corners
# synthesis maps at the slow corner, where the 1 GHz paths are closed
export CORNER = WC
# placement and repair see both corners, with the bank's single typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# synthesis
# LVT first gives the flops and the clock tree, SLVT is left to the critical paths
export ASAP7_USE_VT = LVT RVT SLVT
# the stock FAx1/HAxp5 adder map is slow at 1 GHz, so adders go through the generic map
export ADDER_MAP_FILE =
# booth maps the multipliers to encoded partial products in an adder tree, in place of the
# default array, whose 32 x 4 slope product was 33 cells deep (run place-4)
export SYNTH_ARGS = -noabc -booth
# ABC's area script still maps for delay, and its netlist met 1 ns with 197 ps to spare before
# placement, where the speed script's missed by 41 ps, for 0.6% more area
export ABC_AREA = 1

# floorplan
# standard cells after the scan swap plus the four banks fill 48% of the core
export CORE_UTILIZATION = 48
# height over width for a 1.6:1 core, long in x
export CORE_ASPECT_RATIO = 0.625
# room for the pins and the die seal outside the rows
export CORE_MARGIN = 2
# rows end 2 um from each bank, which keeps cells clear of the pin edge and the rails' vias
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# the channel between the bank pairs, edge to edge, leaves rows of 28 um beside the banks
export PMX_CHANNEL_WIDTH = 32
# the output registers get the strip east of the banks, with rows of 28 um
export PMX_EAST_STRIP = 30
# the east 6 um of the strip stay free of the output-register region for the port buffers
export PMX_PORT_COLUMN = 6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# routing
# signals stay on M2 to M7, M8 and M9 belong to the chip's grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# design rules and timing are repaired again on the global route's parasitics, with margins for the
# step to the routed wires: setup 10 ps, hold 10 ps, slew and load 20% under their limits. the
# slew and load margins act at placement too.
export SKIP_INCREMENTAL_REPAIR = 0
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
# leaves headroom for repair buffers, the clock tree and hold buffers at the bank inputs
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
# scan chains are stitched by location once the cells have their global positions
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# timing repair
export TNS_END_PERCENT = 100

# clock tree
# an SLVT BUFx12 tree with its wires estimated on M5 keeps the insertion near the 350 ps cap
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# one tree for the flops, the clock gates and the banks. by default the builder puts the gates and
# banks on a macro tree of their own and delays the free flops with buffers to match (run gs, 459 ps)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
