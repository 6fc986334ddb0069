# Ispica-MBS flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ispica_mbs
export DESIGN_NICKNAME = ispica_mbs
export PLATFORM = asap7

# Hook scripts and the constraints that they source again after the tree
export ISPICA_FLOW_DIR = $(FLOW_DIR)
export ISPICA_SDC = $(FLOW_DIR)/constraints/ispica_mbs_flow.sdc

# Sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ISPICA_SDC)

# Memories
MACRO_MASTERS = fakeram7_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Libraries and corners. Synthesis maps to LVT and RVT. SLVT joins from the floorplan on, for
# threshold swaps by the timing repairs and the routed ECO, which keep it under the specification's
# 25% of cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
SLVT_LIBS = $(subst PLACEHOLDER,SL,$(1))
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# Fill for every flavour that the layout holds: the filler placement matches each cell's threshold
# implant, and stopped on the first SLVT cell with DPL-0050 (run 12)
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_LIBS,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_LIBS,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan: the L's box, fixed at the RTL freeze of run 6's netlist at 46% utilization
export ISPICA_DIE_WIDTH = 352.0
export ISPICA_DIE_HEIGHT = 220.0
# Placed utilization of the L that still routes with room for repair (run 6 routed at 49%)
export ISPICA_MAX_UTILIZATION = 0.60
export ISPICA_NOTCH = 0.4
export ISPICA_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_finish.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_finish.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Own trunk from the pin into each leg, the tree builder below its taps (trunk), or the tree builder alone (stock)
export ISPICA_CLOCK_TREE ?= trunk
export ISPICA_CLOCK_TAP_SINKS = 600
# Largest group of flops behind one clock gate, and the longest side of its box; larger or wider
# groups get copies of their gate. At 40 um, 134 copies came late, the trim moved them onto the
# trunk, and the loaded trunk wires put the memories' clocks up to 60 ps late at global routing (run 11).
export ISPICA_CLOCK_GATE_SINKS = 128
export ISPICA_CLOCK_GATE_SPAN = 100
# Longest clock wire without a buffer below the taps and gates, in um
export ISPICA_CLOCK_BUFFER_DISTANCE = 30
# Leaf clusters of the tree builder: at most this many registers within this diameter in um. With the
# tool's default diameter of 50 um, leaves of 13 registers within 32 um carried 28 fF and read up to
# 118 ps of clock slew at TT against 60 (run 12)
export ISPICA_CLOCK_CLUSTER_SIZE = 16
export ISPICA_CLOCK_CLUSTER_DIAMETER = 30
# Registers farther than the reach from their clock buffer get a leaf buffer of their own, one for each
# group of at most SINKS registers within SPAN um (clock_leaf_repair.tcl; run 12 had leaves of 111 um)
export ISPICA_CLOCK_LEAF_REACH = 35
export ISPICA_CLOCK_LEAF_SPAN = 30
export ISPICA_CLOCK_LEAF_SINKS = 16
export ISPICA_CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L
# A far register moves first to a nearer leaf of its own subtree, at most this many to any leaf
export ISPICA_CLOCK_LEAF_TAKE = 4
# Clock slew ECO on the routed block (clock_slew_eco.tcl): the specification's limit at TT, and the
# target below it from which a leaf is split, since the split leaves are routed again
export ISPICA_CLOCK_SLEW_LIMIT = 60
export ISPICA_CLOCK_SLEW_TARGET = 50
export ISPICA_CLOCK_SPACING = 110
export ISPICA_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export ISPICA_CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
# Trim of the taps and clock gates to the latest tap's mean arrival at the slow corner
export ISPICA_CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export ISPICA_CLOCK_TRIM_PS = 8
# Memory clocks: their own branches hung on the register tree (branch), or the tree builder's macro tree (tree)
export ISPICA_MEMORY_CLOCK ?= branch
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing: the stock repair after global routing gives way to one with scan_en held for setup
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_repair.tcl
# Margins of that repair in percent of the limits and in ps. A wire length limit as well made the
# slew repair take about two hours (run 11, stopped).
export ISPICA_ROUTE_SLEW_MARGIN = 40
export ISPICA_ROUTE_CAP_MARGIN = 20
export ISPICA_ROUTE_SETUP_MARGIN = 40
export ISPICA_ROUTE_HOLD_MARGIN = 15
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl

export SKIP_REPORT_METRICS = 1

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/net_names.tcl
