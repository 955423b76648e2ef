# ORFS configuration of mrc, by stage
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = mrc
export DESIGN_NICKNAME = mrc
export PLATFORM        = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT)/rtl/mrc_pkg.sv $(filter-out %/mrc_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export NUM_SEQ           ?= 2
export VERILOG_TOP_PARAMS = NUM_SEQ $(NUM_SEQ)
export SDC_FILE           = $(PROJECT)/constraints/func.sdc
export SYNTH_SCRIPT       = $(PROJECT)/flow/synth.tcl
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export MRC_CLOCK_GATE_MIN_FLOPS = 4

# Macros and their derived views (estimates)
VIEWS = $(PROJECT)/build/views
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(VIEWS)/fakeregfile_128x64_slow.lib $(VIEWS)/fakeram7_128x64_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS)/fakeregfile_128x64_slow.lib $(VIEWS)/fakeram7_128x64_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS)/fakeregfile_128x64_fast.lib $(VIEWS)/fakeram7_128x64_fast.lib

# The flow times scan_en as a free input, so that shift paths get hold repair
export MRC_SCAN_EN_FREE = 1

# Floorplan
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.74
export CORE_MARGIN       = 2
export PRE_FLOORPLAN_TCL  = $(PROJECT)/flow/scan_swap.tcl
export FOOTPRINT_TCL      = $(PROJECT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/check_constraints.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macro_place.tcl
export POST_TAPCELL_TCL   = $(PROJECT)/flow/channel_blockages.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT)/flow/check_supply.tcl

# Routing layers, M2 to M7 for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/check_place.tcl
export HOLD_SLACK_MARGIN     = 20
# The placement estimate read 289 ps where the extraction gave 323 on a net of the
# 320 ps limit, so the resizer keeps 15% of slew and 10% of capacitance in hand.
export SLEW_MARGIN           = 15
export CAP_MARGIN            = 10
export SETUP_SLACK_MARGIN    = 0
export SKIP_REPORT_METRICS   = 1

# Clock tree, routing and final stages
include $(PROJECT)/flow/backend.mk
