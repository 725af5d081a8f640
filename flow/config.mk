# nlic on OpenROAD-flow-scripts, IHP SG13G2

NLIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NLIC_FLOW := $(NLIC_ROOT)/flow
export NLIC_ROOT

export DESIGN_NAME = nlic
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(NLIC_ROOT)/build/kit/ihp-sg13g2

# Design
# The flow times the functional constraints. After the clock tree its repairs
# also time the capture mode (flow/modes.tcl), so that hold is mended on the
# chain hops, on scan_en and on the observe flip-flops' capture as well.
export SYNTH_NETLIST_FILES = $(NLIC_NETLIST)
export VERILOG_FILES = $(NLIC_NETLIST)
export SDC_FILE = $(NLIC_FLOW)/flow.sdc
export NUM_CORES = 4

# Corners, with the SRAMs' views in both
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

# Floorplan
# The flow first makes a core at the starting utilization. The generated
# floorplan script then sets the outline from the synthesized area and places
# the SRAMs and pins; the flow sources it as its footprint script, which also
# leaves pin placement to it. The platform would add its pad ring views for a
# footprint script, which this block has none of.
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.625
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(NLIC_FLOORPLAN)
export PRE_FLOORPLAN_TCL = $(NLIC_FLOW)/rules.tcl
export POST_FLOORPLAN_TCL = $(NLIC_FLOW)/scan_swap.tcl
export PDN_TCL = $(NLIC_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
# Timing-driven placement stays off, the setting under which scan chains on
# this kit have been seen to work with this flow. Synthesis builds buffer trees
# for the flow to keep, so none are removed either. Padding lives only in the
# session that sets it, so each stage that places cells sets it again. The
# stitch script after global placement first adds the spare cells, so that
# their flip-flops join the chains.
export GPL_TIMING_DRIVEN = 0
export REMOVE_ABC_BUFFERS = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NLIC_FLOW)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(NLIC_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(NLIC_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(NLIC_FLOW)/padding.tcl

# Clock tree
# The kit's Liberty limits every output to a fanout of eight, clock buffers
# too. A buffer every 400 um keeps the tree shallow: at 160 um it had 1,974
# buffers and 29 levels, and the pin access of its many nets above the leaves
# put 5.3% of their wire on Metal2 and Metal3, over the rules' 5%. The tree
# builder times the data paths as it builds, and clocks the SRAMs ahead of the
# registers that capture their outputs, which gives their read paths time and
# their inputs hold; runs/ records how far ahead. Port budgets follow the
# tree's mean arrival, so the constraints are read again once the tree is
# built, before timing repair.
# The tree's leaf buffers and slew are set in its hook, since the flow has no
# variables for them.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = $(NLIC_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NLIC_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(NLIC_FLOW)/post_cts.tcl

# Repair
# Hold into the SRAMs' inputs needs a margin of 0.1 ns at the fast corner. The
# margin holds in both modes.
export HOLD_SLACK_MARGIN = 0.1

# Global route
# After the flow's own repairs on global routes, the power recovery sizes down
# cells off the critical paths. It stops 0.3 ns short of zero slack at the slow
# corner: with 0.1 ns a tap multiplier path came out 0.042 ns short at
# sign-off, whose extraction and derates are not the flow's.
export PRE_GLOBAL_ROUTE_TCL = $(NLIC_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(NLIC_FLOW)/recover_power.tcl
export RECOVER_SETUP_MARGIN = 0.3

# Detailed route
# Antenna repair after the route places diodes, so padding is set here too.
# The clock nets above the leaves are held to Metal4 and Metal5 net by net in
# both routers, since the layer range of the global route alone left short
# ones on Metal2 and Metal3.
export NLIC_CLOCK_LAYERS = $(NLIC_ROOT)/tools/clock_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(NLIC_FLOW)/detail_route.tcl

# Fill
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(NLIC_FLOW)/padding.tcl
