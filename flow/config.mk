# DESIGN
export DESIGN_NAME     = wallaby_tlb
export DESIGN_NICKNAME = wallaby_tlb
export PLATFORM        = asap7

# LVT first: flops, clock gates, clock buffers and taps; RVT and SLVT for the logic
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC

# The netlist and constraints come from synthesis and the constraints folder
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/synth/synth.v
export SDC_FILE            = $(LAYOUT_BUILD)/flow.sdc

MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x128.lef $(MACRO_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x128.lib $(MACRO_DIR)/lib/NLDM/fakeram_32x46.lib

# Only the one-wide clock gate and plain flops are kept out of repair; hold-sized cells stay barred
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# FLOORPLAN
export FLOW_UTILIZATION    = 0.53
export FLOW_CELL_GROWTH    = 0.15
# Margins east-west and north-south: 1.35 um (five rows) north and south makes the die 3:2 as well as the core
export FLOW_CORE_MARGIN    = 2.16 1.35
# Core fixed at RTL freeze: the routed area of run 005 (25,329 um2 of cells and macros) at 53% as a 3:2 rectangle
export FLOW_CORE_SIZE      = 267.84 178.74
export PRE_FLOORPLAN_TCL   = $(LAYOUT_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LAYOUT_DIR)/pins.tcl
export FLOW_PIN_PITCH      = 0.288
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# MACROS
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/macros.tcl
export FLOW_COMPARE_CHANNEL = 18.0
export FLOW_EDGE_CHANNEL    = 6.0
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

# POWER GRID
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export FLOW_SCAN_TILE        = 25.0
export FLOW_SCAN_COLUMN      = 6.0
export FLOW_SCAN_ENABLE_TILE = 10.0
export FLOW_SYNC_FIRST_STAGE = first_stage|stages\\?\[0\\?\]
export OR_SEED               = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1
