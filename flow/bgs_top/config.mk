# Top level flow settings

export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_DIR    := $(PROJECT_DIR)/flow/bgs_top
export DESIGN_NAME   = bgs_top
export DESIGN_NICKNAME = bgs_top
export PLATFORM      = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/bgs_top.func.sdc
# Leave scan_en free, so that shift paths get hold repair
export SCAN_ENABLE_FREE = 1

# Macros: the SRAMs from the kit, and the views of the partition after its ECO
export CHANNEL_VIEWS  = $(PROJECT_DIR)/build/bgs_channel_eco/abstract
export SRAMS          = fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
export SRAM_LIBS      = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(CHANNEL_VIEWS)/bgs_channel.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis, with the partition as a black box
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/lib/synth.tcl
export SYNTH_BLACKBOXES        = bgs_channel
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
# Register arrays keep their RTL names (flow/lib/synth.tcl)
export SYNTH_ARRAYS_AS_REGISTERS = 1
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export ADDER_MAP_FILE         :=
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# Corners for placement and repair; the SRAMs have one view for both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_VIEWS)/bgs_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_VIEWS)/bgs_channel_fast.lib
export HOLD_SLACK_MARGIN = 15
# Slew and capacitance repair aims past the limits from placement on: in T12 the activation
# store's column registers reached 0.457 ns at SS on nets of 100 um and more to the broadcast
# pins, which the placement estimate had passed
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# Floorplan: four partitions of 109.296 x 98.28 um in a row, 4.32 um above the south edge,
# under a band of 58.86 um (flow/bgs_top/setup.tcl). The six rows below the partitions'
# halo hold the lane and command-lane port buffers.
export DIE_AREA           = 0 0 486.216 161.46
export CORE_AREA          = 0 0.54 486.216 160.92
export FOOTPRINT_TCL      = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
# Remove synthesis buffers instead of the floorplan's timing repair, which stops the timer
# here with the same out-of-range access as timing-driven placement
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/lib/detail_place_report.tcl

# Clock tree: a planned trunk to the partitions, the tree builder below the top's roots,
# and the constraints read again against the built tree
export MODE_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers, as in the partition, so that the top's branches scale between the corners
# as the partition's tree does
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Routing. Timing repair at global routing is left out, see route_post.tcl.
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing stops after 30 passes. T22 was down to 12 violations at pass 21 and spent
# its last 40 passes, about an hour, on the last ten, one of which stayed; the ECO stage
# routes the nets that the route stage's violation report names again, as the scripted fix
# of the last violations on the routed database.
export DETAILED_ROUTE_END_ITERATION = 30

# GDS: the partition's own layout is merged in
export CHANNEL_GDS    ?= $(PROJECT_DIR)/build/bgs_channel_eco/6_final.gds
export ADDITIONAL_GDS  = $(CHANNEL_GDS)

# Final database
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

# Reports
export SKIP_REPORT_METRICS = 1
